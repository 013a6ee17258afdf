diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -54,22 +54,32 @@
         self.tag = 0
         self.view_number = 0
 
-    def data(self, counts):
-        self.lines.append(model.stim_line(model.STIM_DATA, model.data_word(counts)))
+    def data(self, counts, at_once=False):
+        self.lines.append(model.stim_line(model.STIM_DATA, model.data_word(counts)) | (model.STIM_AT_ONCE if at_once else 0))
 
-    def control(self, word):
-        self.lines.append(model.stim_line(model.STIM_CTRL, word))
+    def control(self, word, at_once=False):
+        self.lines.append(model.stim_line(model.STIM_CTRL, word) | (model.STIM_AT_ONCE if at_once else 0))
 
-    def view(self, reference, ignored=0):
-        self.control(model.view_word(self.view_number, reference) | (ignored & VIEW_IGNORED))
-        self.view_number += 1
+    def view(self, reference, ignored=0, number=None, at_once=False):
+        if number is not None:
+            self.view_number = number
+        self.control(model.view_word(self.view_number, reference) | (ignored & VIEW_IGNORED), at_once)
+        self.view_number = (self.view_number + 1) & 0xFFFF
+
+    def write(self, address, data, ignored=0, at_once=False):
+        self.control(model.write_word(address, data) | (ignored & WRITE_IGNORED), at_once)
+
+    def read(self, address, ignored=0, tag=None, at_once=False):
+        if tag is not None:
+            self.tag = tag
+        self.control(model.read_word(address, self.tag) | (ignored & READ_IGNORED), at_once)
+        self.tag = (self.tag + 1) & 0xFFFF
 
-    def write(self, address, data, ignored=0):
-        self.control(model.write_word(address, data) | (ignored & WRITE_IGNORED))
+    def idle(self, cycles):
+        self.lines.append(model.idle_line(cycles))
 
-    def read(self, address, ignored=0):
-        self.control(model.read_word(address, self.tag) | (ignored & READ_IGNORED))
-        self.tag = (self.tag + 1) & 0xFFFF
+    def hold(self, cycles):
+        self.lines.append(model.hold_line(cycles))
 
     def junk(self):
         return self.random.getrandbits(80)
@@ -512,7 +522,8 @@
 
     # Read-only registers straight after the power-on reset, REF among them
     for address in (model.ADDR_ID, model.ADDR_STATUS, model.ADDR_VIEW_COUNT,
-                     model.ADDR_ABORT_COUNT, model.ADDR_DROP_COUNT, model.ADDR_REF):
+                     model.ADDR_ABORT_COUNT, model.ADDR_DROP_COUNT, model.ADDR_REF,
+                     model.ADDR_SAT_COUNT):
         case.read(address)
     case.load_tables()
 
@@ -556,6 +567,7 @@
     case.read(model.ADDR_VIEW_COUNT)
     case.read(model.ADDR_ABORT_COUNT)
     case.read(model.ADDR_REF)
+    case.read(model.ADDR_SAT_COUNT)
 
     # A READ taken in the cycle after a data word that closes a window, with
     # the pipeline otherwise empty
@@ -567,6 +579,148 @@
         case.read(model.ADDR_STATUS)
     case.beats(counts_of, 72, 120)
     case.read(model.ADDR_STATUS)
+    case.read(model.ADDR_SAT_COUNT)
+    return case
+
+
+# ----------------------------------------------------------------------------
+# Saturated values
+# ----------------------------------------------------------------------------
+
+# Lanes set in a 4-bit pattern. The patterns give 0xFFFF in 0 to 4 lanes
+# of one cycle.
+def lanes_of(pattern):
+    return [lane for lane in range(model.LANES) if pattern >> lane & 1]
+
+
+# Counts of 1 give the largest values, 0xDDCF at an I0 of 0xFFFFF.
+def high_values(generator):
+    return lambda beat: [generator.choice((1, 1, generator.randint(1, model.SAMPLE_MAX))) for _ in range(model.LANES)]
+
+
+# With FORCE at 1 each sample is its own value, so a count of 0 gives 0xFFFF
+# in its lane and no other count does. One row of every channel takes the
+# channel's pattern, and the channels listed and the last four are 0
+# throughout.
+def single_zeros(generator, zero_channels):
+    def counts_of(beat):
+        channel = beat >> 4
+        row = beat & 15
+        counts = [generator.randint(100, 60000) for _ in range(model.LANES)]
+        if channel in zero_channels or channel >= 252:
+            return [0] * model.LANES
+        if row == channel % 13 + 1:
+            for lane in lanes_of(channel % 16):
+                counts[lane] = 0
+        return counts
+    return counts_of
+
+
+# Patches of 0 over three rows and three channels, in the lanes of a pattern.
+# A sample of 0 takes the wide class, so each patch gives 0xFFFF where its
+# filtered count is 0.
+def zero_patches(generator):
+    def counts_of(beat):
+        channel = beat >> 4
+        row = beat & 15
+        counts = [generator.randint(100, 60000) for _ in range(model.LANES)]
+        if channel >= 252:
+            return [0] * model.LANES
+        start = channel - channel % 12
+        first_row = start % 11 + 2
+        if 12 <= start and channel - start < 3 and first_row <= row < first_row + 3:
+            for lane in lanes_of(start // 12 % 15 + 1):
+                counts[lane] = 0
+        return counts
+    return counts_of
+
+
+def case_sat_count():
+    case = Case("sat_count")
+    generator = case.random
+    case.read(model.ADDR_SAT_COUNT)
+    case.load_tables()
+    case.write(model.ADDR_FORCE, 1)
+
+    # No saturated value
+    case.view(0xFFFFF)
+    case.beats(high_values(generator), 0, 600)
+    case.read(model.ADDR_SAT_COUNT, at_once=True)
+
+    # Zeros in every lane pattern, READ in mid-view, and the last beats
+    # saturated in every lane with a READ at once and after idle cycles
+    counts_of = single_zeros(generator, (100,))
+    case.view(0xFFFFF)
+    case.beats(counts_of, 0, 1631)
+    case.read(model.ADDR_SAT_COUNT, at_once=True)
+    case.write(model.ADDR_FORCE, 1)
+    case.beats(counts_of, 1631, 2500)
+    case.read(model.ADDR_SAT_COUNT)
+    case.beats(counts_of, 2500, model.BEATS_PER_VIEW)
+    case.read(model.ADDR_SAT_COUNT, at_once=True)
+    case.idle(300)
+    case.read(model.ADDR_SAT_COUNT)
+
+    # Every value saturated, then WRITE, data outside a view and a read
+    # response with 0xFFFF in two lanes
+    case.view(0xFFFFF)
+    case.beats(flat(0), 0, model.BEATS_PER_VIEW)
+    case.read(model.ADDR_SAT_COUNT, at_once=True)
+    case.write(model.ADDR_SAT_COUNT, 0, at_once=True)
+    case.write(model.ADDR_FORCE, 1)
+    case.read(model.ADDR_SAT_COUNT)
+    case.beats(flat(0), 0, 3)
+    case.read(model.ADDR_DROP_COUNT)
+    case.read(model.ADDR_SAT_COUNT)
+    case.write(model.ADDR_NOISE_BASE + 5, 0xFFFF)
+    case.read(model.ADDR_NOISE_BASE + 5, tag=0xFFFF)
+    case.read(model.ADDR_SAT_COUNT)
+
+    # VIEW after VIEW, the first with 0xFFFF in two lanes of its header
+    case.write(model.ADDR_FORCE, 0)
+    case.view(0xFFFFF, number=0xFFFF)
+    case.view(0xFFFFF, at_once=True)
+    case.read(model.ADDR_SAT_COUNT, at_once=True)
+
+    # Filtered counts of 0, then a VIEW at once after the last beat
+    counts_of = zero_patches(generator)
+    case.beats(counts_of, 0, 3000)
+    case.read(model.ADDR_SAT_COUNT)
+    case.beats(counts_of, 3000, model.BEATS_PER_VIEW)
+    case.view(0xFFFFF, at_once=True)
+    case.read(model.ADDR_SAT_COUNT, at_once=True)
+
+    # Aborted view
+    case.write(model.ADDR_FORCE, 1)
+    counts_of = single_zeros(generator, (40, 41, 42))
+    case.beats(counts_of, 0, 300)
+    case.read(model.ADDR_SAT_COUNT, at_once=True)
+    case.beats(counts_of, 300, 400)
+    case.view(0xFFFFF, at_once=True)
+    case.read(model.ADDR_SAT_COUNT, at_once=True)
+
+    # out_ready low while saturated values wait at the port
+    case.beats(counts_of, 0, 690)
+    case.hold(400)
+    case.beats(counts_of, 690, 1000)
+    case.read(model.ADDR_SAT_COUNT, at_once=True)
+
+    # BIST, trst_n alone and rst_n alone in mid-view
+    case.bist(pending=(model.ADDR_FORCE, 1))
+    case.load_tables()
+    case.read(model.ADDR_SAT_COUNT)
+    case.read(model.ADDR_STATUS)
+    case.beats(counts_of, 1000, 1400)
+    case.read(model.ADDR_SAT_COUNT)
+    case.beats(counts_of, 1400, 1700)
+    case.reset(core=False, test=True)
+    case.beats(counts_of, 1700, 2000)
+    case.read(model.ADDR_SAT_COUNT)
+    case.beats(counts_of, 2000, 2300)
+    case.reset(core=True)
+    case.read(model.ADDR_SAT_COUNT)
+    case.read(model.ADDR_VIEW_COUNT)
+    case.read(model.ADDR_STATUS)
     return case
 
 
@@ -582,6 +736,7 @@
     "reset_min":     case_reset_min,
     "mbist":         case_mbist,
     "registers":     case_registers,
+    "sat_count":     case_sat_count,
 }
 
 
diff -ruN a/model/lsf_model.py b/model/lsf_model.py
--- a/model/lsf_model.py
+++ b/model/lsf_model.py
@@ -28,6 +28,11 @@
 STIM_CTRL  = 2
 STIM_BIST  = 3
 STIM_RESET = 4
+STIM_IDLE  = 5
+STIM_HOLD  = 6
+
+# A data or control line with this bit is offered without a gap
+STIM_AT_ONCE = 1 << 80
 
 EXP_END     = 0
 EXP_VALUE   = 1
@@ -44,6 +49,7 @@
 ADDR_ABORT_COUNT = 0x0003
 ADDR_DROP_COUNT  = 0x0004
 ADDR_REF         = 0x0005
+ADDR_SAT_COUNT   = 0x0006
 ADDR_FORCE       = 0x0010
 ADDR_T_WIDE      = 0x0011
 ADDR_T_MID       = 0x0012
@@ -110,6 +116,14 @@
     return stim_line(STIM_RESET, ((length & 0xFF) << 8) | (int(test) << 1) | int(core))
 
 
+def idle_line(cycles):
+    return stim_line(STIM_IDLE, cycles & 0xFFFF)
+
+
+def hold_line(cycles):
+    return stim_line(STIM_HOLD, cycles & 0xFFFF)
+
+
 def value_line(lane, index, value):
     return (EXP_VALUE << 76) | (lane << 72) | (index << 32) | value
 
@@ -235,6 +249,7 @@
         self.abort_count = 0
         self.drop_count = 0
         self.reference = 0
+        self.sat_count = 0
         self.tables_stale = True
         self.bist_done = False
         self.bist_fail = False
@@ -289,6 +304,8 @@
             return self.drop_count
         if address == ADDR_REF:
             return self.reference & 0xFFFFFF
+        if address == ADDR_SAT_COUNT:
+            return self.sat_count & 0x3FFF
         if address == ADDR_FORCE:
             return self.force
         if address == ADDR_T_WIDE:
@@ -394,6 +411,8 @@
         for lane, row, window_channel in SCHEDULE[beat]:
             value = self.window_value(lane, row, window_channel)
             self.expected.append(value_line(lane, index, value))
+            if value == VALUE_MAX:
+                self.sat_count += 1
 
         self.beat += 1
         if self.beat == BEATS_PER_VIEW:
@@ -413,6 +432,7 @@
         else:
             self.reference = log_of(reference, self.lane_entry(0))
         self.view_count = (self.view_count + 1) & 0xFFFF
+        self.sat_count = 0
 
         if self.in_view and self.beat > 0:
             self.abort_count = (self.abort_count + 1) & 0xFFFF
@@ -496,6 +516,8 @@
                 self.bist(word)
             elif kind == STIM_RESET:
                 self.reset(word, after_bist)
+            elif kind in (STIM_IDLE, STIM_HOLD):
+                pass
             else:
                 raise ModelError(f"line {index}: unknown kind {kind}")
             after_bist = kind == STIM_BIST
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -216,5 +216,53 @@
         self.assertEqual([value(word) for word in results[0]], [value(word) for word in results[1]])
 
 
+class SaturatedCount(unittest.TestCase):
+
+    def sat_reads(self, case):
+        responses = controls_of(model.run(case.finish()))
+        return [word & 0xFFFFFFFF for word in responses if word >> 60 == model.HEADER_READ]
+
+    def test_each_lane_counts(self):
+        case = loaded_case()
+        case.write(model.ADDR_FORCE, 1)
+        case.view(4000)
+        case.beats(lambda beat: [0, 1000, 0, 0] if beat == 16 * 5 + 3 else [1000] * 4, 0, 200)
+        case.read(model.ADDR_SAT_COUNT)
+        case.beats(flat(0), 200, 232)
+        case.read(model.ADDR_SAT_COUNT)
+        first, second = self.sat_reads(case)
+        self.assertEqual(first, 3)
+        self.assertGreater(second, first)
+
+    def test_clear_and_keep(self):
+        case = loaded_case()
+        case.write(model.ADDR_FORCE, 1)
+        case.view(4000)
+        case.beats(flat(0), 0, 64)
+        case.read(model.ADDR_SAT_COUNT)
+        case.write(model.ADDR_SAT_COUNT, 0)
+        case.reset(core=False, test=True)
+        case.bist(pending=(model.ADDR_FORCE, 1))
+        case.load_tables()
+        case.read(model.ADDR_SAT_COUNT)
+        case.view(4000)
+        case.read(model.ADDR_SAT_COUNT)
+        case.beats(flat(0), 0, 64)
+        case.reset(core=True)
+        case.read(model.ADDR_SAT_COUNT)
+        before, kept, after_view, after_reset = self.sat_reads(case)
+        self.assertEqual(before, 2 * 64)
+        self.assertEqual(kept, before)
+        self.assertEqual(after_view, 0)
+        self.assertEqual(after_reset, 0)
+
+    def test_full_view(self):
+        case = loaded_case()
+        case.view(4000)
+        case.beats(flat(0), 0, model.BEATS_PER_VIEW)
+        case.read(model.ADDR_SAT_COUNT)
+        self.assertEqual(self.sat_reads(case), [4 * 254 * 16])
+
+
 if __name__ == "__main__":
     unittest.main()
