diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=random +seed=2",
       "+test=ramp_forced +seed=3",
       "+test=control +seed=4",
-      "+test=row_constants +seed=5",
+      "+test=row_constants,sat_count +seed=5",
       "+test=bist_midview +seed=6",
       "+test=reset_core +seed=7",
       "+test=reset_test +seed=8",
diff -ruN a/tb/lsf_tb_pkg.sv b/tb/lsf_tb_pkg.sv
--- a/tb/lsf_tb_pkg.sv
+++ b/tb/lsf_tb_pkg.sv
@@ -10,6 +10,11 @@
   localparam logic [3:0] STIM_CTRL  = 4'd2;
   localparam logic [3:0] STIM_BIST  = 4'd3;
   localparam logic [3:0] STIM_RESET = 4'd4;
+  localparam logic [3:0] STIM_IDLE  = 4'd5;
+  localparam logic [3:0] STIM_HOLD  = 4'd6;
+
+  // Data and control lines with this bit set are offered without a gap
+  localparam int STIM_AT_ONCE = 80;
 
   // Expected line kinds
   localparam logic [3:0] EXP_END     = 4'd0;
diff -ruN a/tb/tb_lsf_top.sv b/tb/tb_lsf_top.sv
--- a/tb/tb_lsf_top.sv
+++ b/tb/tb_lsf_top.sv
@@ -62,6 +62,7 @@
   // ==========================================================================
 
   string       test_name;
+  string       case_names [$];
   string       case_dir;
   int          seed;
   real         period_ns;
@@ -116,6 +117,8 @@
   logic [3:0]  held_keep;
   logic [63:0] held_data;
   int          ready_low_run;
+  int          hold_left;
+  bit          hold_backlog;
   bit          bist_window;
   int          bist_low_max;
   longint      idle_cycles;
@@ -166,10 +169,18 @@
       $display("ERROR %s: further errors are counted but not printed", test_name);
   endtask
 
-  task automatic finish_run();
+  bit summary_done;
+
+  task automatic case_summary();
     $display("SUMMARY %s seed %0d: %0d values and %0d control words checked, %0d value mismatches, %0d values and %0d control words lost at resets, worst latency %0d cycles, %0d BIST runs, %0d cycles",
              test_name, seed, values_checked, ctrl_checked, value_mismatches, lost_values, lost_ctrl,
              max_latency, bist_runs, cycle);
+    summary_done = 1'b1;
+  endtask
+
+  task automatic finish_run();
+    if (!summary_done)
+      case_summary();
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -229,6 +240,10 @@
       ready_left--;
       out_ready <= ready_state;
     end
+    if (hold_left > 0) begin
+      hold_left--;
+      out_ready <= 1'b0;
+    end
   end
 
   // ==========================================================================
@@ -321,7 +336,7 @@
       latency = int'(cycle - accept_cycle[index]);
       if (latency > max_latency)
         max_latency = latency;
-      if (strict_latency && latency > LATENCY_LIMIT)
+      if (strict_latency && !hold_backlog && latency > LATENCY_LIMIT)
         fail($sformatf("lane %0d index %0d: latency %0d cycles over the limit of %0d",
                        lane, index, latency, LATENCY_LIMIT));
     end
@@ -366,6 +381,10 @@
     held_keep = out_keep;
     held_data = out_data;
 
+    // Values queued behind a hold leave late until the queue has emptied
+    if (hold_backlog && hold_left == 0 && !out_valid)
+      hold_backlog = 1'b0;
+
     if (out_valid && out_ready) begin
       if (trace)
         $display("TRACE %0d out %s keep %b 0x%016h", cycle, out_ctrl ? "control" : "data", out_keep, out_data);
@@ -1146,9 +1165,20 @@
   // Set-up
   // ==========================================================================
 
+  // +test takes one case or several separated by commas, played in turn
   task automatic configure();
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "";
+    string tests;
+    int    start;
+    if (!$value$plusargs("test=%s", tests))
+      tests = "";
+    start = 0;
+    for (int i = 0; i <= tests.len(); i++) begin
+      if (i == tests.len() || tests[i] == ",") begin
+        if (i > start)
+          case_names.push_back(tests.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -1160,7 +1190,9 @@
       rng_state[stream] = stream_seed(seed, stream + 1);
     tck_offset_ns = real'(2 * (next_random(STREAM_PHASE) % 25000) + 1) / 1000.0;
     transfer_slot = next_random(STREAM_CHOICE) % TRANSFER_CYCLES;
+  endtask
 
+  task automatic case_settings();
     workload_run = (test_name == "workload");
     reset_case = (test_name.len() >= 6 && test_name.substr(0, 5) == "reset_");
     sweep_case = (test_name == "reset_min");
@@ -1169,7 +1201,7 @@
         gap_percent = 0;
         ready_random = 1'b0;
       end
-      "ramp_forced", "row_constants", "bist_midview": begin
+      "ramp_forced", "row_constants", "bist_midview", "sat_count": begin
         gap_percent = 10;
         ready_random = 1'b0;
       end
@@ -1190,6 +1222,28 @@
     strict_latency = !ready_random;
   endtask
 
+  task automatic clear_case_state();
+    for (int lane = 0; lane < 4; lane++)
+      lane_ptr[lane] = 0;
+    ctrl_ptr = 0;
+    barriers_done = 0;
+    for (int i = 0; i < STIM_DEPTH; i++)
+      accepted[i] = 1'b0;
+    offer_line = -1;
+    last_accepted_line = -1;
+    hold_left = 0;
+    hold_backlog = 1'b0;
+    values_checked = 0;
+    ctrl_checked = 0;
+    value_mismatches = 0;
+    lost_values = 0;
+    lost_ctrl = 0;
+    max_latency = 0;
+    view_count = 0;
+    bist_runs = 0;
+    summary_done = 1'b0;
+  endtask
+
   task automatic load_vectors();
     int view_lines;
     int data_lines;
@@ -1237,6 +1291,8 @@
           if (stim_mem[i][0])
             core_reset_lines++;
         end
+        STIM_IDLE, STIM_HOLD: begin
+        end
         default:
           fail($sformatf("stimulus line %0d has unknown kind %0d", i, kind));
       endcase
@@ -1317,7 +1373,7 @@
     if (exp_lines == 0)
       fail($sformatf("no expected output read from %s/%s.exp", case_dir, test_name));
 
-    cycle_limit = 20000 + 8 * longint'(stim_lines) + 40000 * longint'(bist_lines) + 5000 * longint'(reset_lines);
+    cycle_limit = cycle + 20000 + 8 * longint'(stim_lines) + 40000 * longint'(bist_lines) + 5000 * longint'(reset_lines);
   endtask
 
   // The reset cases start at the minimum lengths, the others at twice
@@ -1336,6 +1392,8 @@
     rst_n = 1'b0;
     trst_n = 1'b0;
     core_resets++;
+    bist_done_known = 1'b0;
+    sig_valid = 1'b0;
 
     arm_after_edge();
     #(phase_delay(period_ns));
@@ -1372,7 +1430,7 @@
     return ctrl_ptr >= ctrl_count;
   endfunction
 
-  task automatic end_of_run();
+  task automatic end_of_case();
     int     longest_view;
     longint drain_start;
 
@@ -1412,54 +1470,16 @@
       $display("FIGURE workload_start_ns %0d", longint'(first_view_ns));
       $display("FIGURE workload_end_ns %0d", longint'(last_value_ns));
     end
-    $display("FIGURE cycles %0d", cycle);
-    finish_run();
+    case_summary();
   endtask
 
   // ==========================================================================
   // Sequencer
   // ==========================================================================
 
-  initial begin : sequencer
+  task automatic play_case();
     int line;
     int consumed;
-
-    rst_n = 1'b1;
-    trst_n = 1'b1;
-    in_valid = 1'b0;
-    in_ctrl = 1'b0;
-    in_data = '0;
-    out_ready = 1'b1;
-    tms = 1'b1;
-    tdi = 1'b0;
-    scan_en = 1'b0;
-    test_mode = 1'b0;
-    scan_in = '0;
-    offer_line = -1;
-    last_accepted_line = -1;
-    since_release = RELEASE_QUIET + 1;
-    last_posedge_ns = 0.0;
-    ready_state = 1'b1;
-    ready_left = 0;
-
-    configure();
-    load_vectors();
-    clocks_ready = 1'b1;
-    if (test_name == "") begin
-      fail("no +test=NAME given");
-      finish_run();
-    end
-
-    // A case that opens with a reset line starts from whatever state the
-    // simulator gave the design, and that line is its first reset.
-    random_start = (stim_mem[0][87:84] == STIM_RESET && stim_mem[0][0]);
-    if (random_start) begin
-      tap_unknown = 1'b1;
-      repeat (16) @(posedge clk);
-    end else begin
-      power_on_reset();
-    end
-
     line = 0;
     while (line < stim_lines) begin
       logic [3:0] kind;
@@ -1467,7 +1487,7 @@
       maybe_park(line);
       case (kind)
         STIM_DATA, STIM_CTRL: begin
-          send_word(line, !(line > 0 && stim_mem[line - 1][87:84] == STIM_RESET));
+          send_word(line, !(line > 0 && stim_mem[line - 1][87:84] == STIM_RESET) && !stim_mem[line][STIM_AT_ONCE]);
           line++;
         end
         STIM_BIST: begin
@@ -1483,12 +1503,77 @@
           reset_line(line);
           line++;
         end
+        STIM_IDLE: begin
+          in_valid <= 1'b0;
+          repeat (int'(stim_mem[line][15:0])) @(posedge clk);
+          #0.1;
+          line++;
+        end
+        STIM_HOLD: begin
+          hold_left = int'(stim_mem[line][15:0]);
+          hold_backlog = 1'b1;
+          line++;
+        end
         default: begin
           line++;
         end
       endcase
     end
-    end_of_run();
+  endtask
+
+  initial begin : sequencer
+    rst_n = 1'b1;
+    trst_n = 1'b1;
+    in_valid = 1'b0;
+    in_ctrl = 1'b0;
+    in_data = '0;
+    out_ready = 1'b1;
+    tms = 1'b1;
+    tdi = 1'b0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    since_release = RELEASE_QUIET + 1;
+    last_posedge_ns = 0.0;
+    ready_state = 1'b1;
+    ready_left = 0;
+
+    configure();
+    if (case_names.size() == 0)
+      case_names.push_back("");
+
+    // A first case that opens with a reset line starts from whatever state
+    // the simulator gave the design, and that line is its first reset. Every
+    // later case starts with both resets, as at power-on.
+    foreach (case_names[number]) begin
+      test_name = case_names[number];
+      case_settings();
+      clear_case_state();
+      load_vectors();
+      random_start = (stim_mem[0][87:84] == STIM_RESET && stim_mem[0][0]);
+      if (number == 0) begin
+        clocks_ready = 1'b1;
+        if (test_name == "") begin
+          fail("no +test=NAME given");
+          finish_run();
+        end
+      end else if (stim_mem[0][87:84] == STIM_RESET) begin
+        fail("a case after the first of a run opens with a reset line");
+        random_start = 1'b0;
+      end
+
+      if (random_start) begin
+        tap_unknown = 1'b1;
+        repeat (16) @(posedge clk);
+      end else begin
+        power_on_reset();
+      end
+      play_case();
+      end_of_case();
+    end
+
+    $display("FIGURE cycles %0d", cycle);
+    finish_run();
   end
 
 endmodule
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,8 +31,17 @@
                    together). Bits [15:8] give the length in cycles of each
                    reset's own clock, and 0 means the minimum of the interface
                    document, section 7.
+5     Idle         No word is offered for the number of ``clk`` cycles in bits
+                   [15:0], counted from the acceptance of the word before.
+6     Output hold  ``out_ready`` is held low for the number of ``clk`` cycles
+                   in bits [15:0], from the acceptance of the word before, while
+                   the next lines go on.
 ====  ===========  ===============================================================
 
+Bit 80 of a data or control line asks for the word to be offered in the cycle
+after the word before it was accepted, with no gap. The model reads neither
+that bit nor lines of kind 5 and 6, which change only the timing.
+
 No data word is offered while a BIST run is pending. The line after a kind 3
 line may be offered before or after the run. When it is a control word it is
 always a WRITE to FORCE, a threshold, a weight, a row gain or a row noise, so
@@ -72,8 +81,8 @@
 WRITEs of the values in the interface document, section 4, with lane q's
 segment values raised by q) before its first VIEW word, and writes them again
 after every BIST run and every ``rst_n`` that is followed by data. Most cases
-write them first of all. The mbist case runs BIST first, and the registers case
-reads the read-only registers first.
+write them first of all. The mbist case runs BIST first, and the registers and
+sat_count cases read registers first.
 
 =============  ==================================================================
 Case           Content
@@ -104,4 +113,10 @@
                flipped, unused bits of every control word set, VIEW words whose
                unused address field names a register, and READ words in the cycle
                after data words that close windows
+sat_count      SAT_COUNT read after views with no value of 0xFFFF, with counts of
+               0 in every pattern of lanes, with every value saturated and with
+               filtered counts of 0, READ and VIEW at once after the last beat,
+               READ after idle cycles and in mid-view, VIEW after VIEW, an
+               aborted view, WRITE, data outside a view, ``out_ready`` held low,
+               BIST, ``trst_n`` alone and ``rst_n`` alone in mid-view
 =============  ==================================================================
