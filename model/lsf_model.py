#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lsf_model.py : bit-exact reference model
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "lsf_pkg.sv"

# ----------------------------------------------------------------------------
# Geometry and codes
# ----------------------------------------------------------------------------

CHANNELS       = 256
ROWS           = 64
ROWS_PER_PART  = 16
LANES          = 4
BEATS_PER_VIEW = 4096
TABLE_ENTRIES  = 256
SAMPLE_MAX     = 0xFFFFF
VALUE_MAX      = 0xFFFF
LN2            = 726817

STIM_END   = 0
STIM_DATA  = 1
STIM_CTRL  = 2
STIM_BIST  = 3
STIM_RESET = 4
STIM_IDLE  = 5
STIM_HOLD  = 6

# A data or control line with this bit is offered without a gap
STIM_AT_ONCE = 1 << 80

EXP_END     = 0
EXP_VALUE   = 1
EXP_CTRL    = 2
EXP_BARRIER = 3

OP_VIEW  = 1
OP_WRITE = 2
OP_READ  = 3

ADDR_ID          = 0x0000
ADDR_STATUS      = 0x0001
ADDR_VIEW_COUNT  = 0x0002
ADDR_ABORT_COUNT = 0x0003
ADDR_DROP_COUNT  = 0x0004
ADDR_REF         = 0x0005
ADDR_SAT_COUNT   = 0x0006
ADDR_FORCE       = 0x0010
ADDR_T_WIDE      = 0x0011
ADDR_T_MID       = 0x0012
ADDR_W_WIDE      = 0x0013
ADDR_W_MID       = 0x0014
ADDR_GAIN_BASE   = 0x0100
ADDR_NOISE_BASE  = 0x0200
ADDR_LOG_BASE    = 0x1000

ID_VALUE = 0x4C534601

HEADER_VIEW = 1
HEADER_READ = 3

SINGLE = 0
MID    = 1
WIDE   = 2

# Previous-view samples of a wide neighborhood, as (row, channel) offsets
PREVIOUS_ORDER = ((0, 0), (-1, 0), (1, 0), (0, -1), (0, 1),
                  (-1, -1), (-1, 1), (1, -1), (1, 1))


def read_wide_samples(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"parameter\s+int\s+WIDE_SAMPLES\s*=\s*(\d+)", text)
    if match is None:
        raise ValueError(f"{path}: WIDE_SAMPLES not found")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Word encoding
# ----------------------------------------------------------------------------

def data_word(counts):
    word = 0
    for lane, count in enumerate(counts):
        word |= (count & SAMPLE_MAX) << (20 * lane)
    return word


def view_word(number, reference):
    return (OP_VIEW << 76) | ((number & 0xFFFF) << 32) | (reference & SAMPLE_MAX)


def write_word(address, data):
    return (OP_WRITE << 76) | ((address & 0xFFFF) << 48) | (data & 0xFFFFFFFF)


def read_word(address, tag):
    return (OP_READ << 76) | ((address & 0xFFFF) << 48) | ((tag & 0xFFFF) << 32)


def stim_line(kind, payload=0):
    return (kind << 84) | payload


def bist_line(expect_fail=False):
    return stim_line(STIM_BIST, int(expect_fail))


def reset_line(core=True, test=False, length=0):
    return stim_line(STIM_RESET, ((length & 0xFF) << 8) | (int(test) << 1) | int(core))


def idle_line(cycles):
    return stim_line(STIM_IDLE, cycles & 0xFFFF)


def hold_line(cycles):
    return stim_line(STIM_HOLD, cycles & 0xFFFF)


def value_line(lane, index, value):
    return (EXP_VALUE << 76) | (lane << 72) | (index << 32) | value


def control_line(word):
    return (EXP_CTRL << 76) | word


def barrier_line():
    return EXP_BARRIER << 76


def end_line():
    return EXP_END << 76


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def trim_constants(count, width):
    lowpad = (width - count) // 2
    trim = count >> 2
    keep = count - 2 * trim
    recip = (2 * 65536 + keep) // (2 * keep)
    return lowpad, trim, keep, recip


def trimmed_mean(samples, width):
    count = len(samples)
    lowpad, trim, keep, recip = trim_constants(count, width)
    highpad = width - count - lowpad
    ranked = sorted([0] * lowpad + list(samples) + [SAMPLE_MAX] * highpad)
    total = sum(ranked[lowpad + trim:lowpad + count - trim])
    return min((total * recip + (1 << 15)) >> 16, SAMPLE_MAX)


def blend(original, mean, weight):
    return original + ((weight * (mean - original) + 128) >> 8)


def table_index(value):
    position = value.bit_length() - 1
    normal = (value << (19 - position)) & SAMPLE_MAX
    return position, (normal >> 11) & 0xFF, normal & 0x7FF


def log_of(value, entry_of):
    position, index, rest = table_index(value)
    entry = entry_of(index)
    segment = entry & SAMPLE_MAX
    slope = (entry >> 20) & 0xFFF
    return position * LN2 + segment + ((slope * rest) >> 11)


def attenuation(value, reference, entry_of):
    if value == 0:
        return VALUE_MAX
    difference = reference - log_of(value, entry_of)
    if difference <= 0:
        return 0
    return min((difference + 128) >> 8, VALUE_MAX)


def closing_schedule():
    schedule = []
    for beat in range(BEATS_PER_VIEW):
        channel = (beat >> 4) - 1
        slot = beat & 15
        closing = []
        if 1 <= channel <= CHANNELS - 2:
            for lane in range(LANES):
                if slot == 15:
                    rows = (14, 15) if lane == 0 else (14, 15, 0)
                elif 2 <= slot <= 14:
                    rows = (slot - 1,)
                elif slot == 1 and lane == 0:
                    rows = (0,)
                else:
                    rows = ()
                closing.extend((lane, ROWS_PER_PART * lane + row, channel) for row in rows)
        schedule.append(closing)
    return schedule


SCHEDULE = closing_schedule()


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Transaction model
# ----------------------------------------------------------------------------

class LsfModel:

    def __init__(self, wide_samples=None, strict=True):
        self.width = wide_samples if wide_samples is not None else read_wide_samples()
        if not 10 <= self.width <= 18:
            raise ModelError(f"WIDE_SAMPLES {self.width} outside 10 to 18")
        self.strict = strict
        self.tables = [[0] * TABLE_ENTRIES for _ in range(LANES)]
        self.table_known = [[False] * TABLE_ENTRIES for _ in range(LANES)]
        self.table_defined = [[False] * TABLE_ENTRIES for _ in range(LANES)]
        self.expected = []
        self.reset_core()

    def reset_core(self):
        self.force = 0
        self.t_wide = 0x0100
        self.t_mid = 0x0029
        self.w_wide = 256
        self.w_mid = 128
        self.gain = [0x100] * ROWS
        self.noise = [0] * ROWS
        self.view_count = 0
        self.abort_count = 0
        self.drop_count = 0
        self.reference = 0
        self.sat_count = 0
        self.tables_stale = True
        self.bist_done = False
        self.bist_fail = False
        self.buffer_valid = False
        self.view_clean = False
        self.use_prev = False
        self.in_view = False
        self.beat = 0
        self.previous = None
        self.new_view_store()

    def new_view_store(self):
        self.current = [[0] * CHANNELS for _ in range(ROWS)]
        self.klass = [[SINGLE] * CHANNELS for _ in range(ROWS)]
        self.weight = [[0] * CHANNELS for _ in range(ROWS)]

    # Log tables

    def entry(self, lane, index):
        if self.strict and not self.table_known[lane][index]:
            raise ModelError(f"log table {lane} entry {index} read before it was written")
        return self.tables[lane][index]

    def lane_entry(self, lane):
        return lambda index: self.entry(lane, index)

    def stored_entry(self, lane, index):
        if self.strict and not self.table_defined[lane][index]:
            raise ModelError(f"log table {lane} entry {index} read while undefined")
        return self.tables[lane][index]

    # Registers

    # Bit 3 is reserved
    def status(self):
        return (int(self.in_view)
                | int(self.buffer_valid) << 1
                | int(self.tables_stale) << 2
                | int(self.bist_done) << 4
                | int(self.bist_fail) << 5)

    def read_register(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_VIEW_COUNT:
            return self.view_count
        if address == ADDR_ABORT_COUNT:
            return self.abort_count
        if address == ADDR_DROP_COUNT:
            return self.drop_count
        if address == ADDR_REF:
            return self.reference & 0xFFFFFF
        if address == ADDR_SAT_COUNT:
            return self.sat_count & 0x3FFF
        if address == ADDR_FORCE:
            return self.force
        if address == ADDR_T_WIDE:
            return self.t_wide
        if address == ADDR_T_MID:
            return self.t_mid
        if address == ADDR_W_WIDE:
            return self.w_wide
        if address == ADDR_W_MID:
            return self.w_mid
        if ADDR_GAIN_BASE <= address < ADDR_GAIN_BASE + ROWS:
            return self.gain[address - ADDR_GAIN_BASE]
        if ADDR_NOISE_BASE <= address < ADDR_NOISE_BASE + ROWS:
            return self.noise[address - ADDR_NOISE_BASE]
        if ADDR_LOG_BASE <= address < ADDR_LOG_BASE + LANES * TABLE_ENTRIES:
            offset = address - ADDR_LOG_BASE
            return self.stored_entry(offset >> 8, offset & 0xFF)
        return 0

    def write_register(self, address, data):
        if address == ADDR_FORCE:
            self.force = data & 0x3
        elif address == ADDR_T_WIDE:
            self.t_wide = data & 0xFFFF
        elif address == ADDR_T_MID:
            self.t_mid = data & 0xFFFF
        elif address == ADDR_W_WIDE:
            self.w_wide = min(data & 0x1FF, 256)
        elif address == ADDR_W_MID:
            self.w_mid = min(data & 0x1FF, 256)
        elif ADDR_GAIN_BASE <= address < ADDR_GAIN_BASE + ROWS:
            self.gain[address - ADDR_GAIN_BASE] = data & 0xFFF
        elif ADDR_NOISE_BASE <= address < ADDR_NOISE_BASE + ROWS:
            self.noise[address - ADDR_NOISE_BASE] = data & SAMPLE_MAX
        elif ADDR_LOG_BASE <= address < ADDR_LOG_BASE + LANES * TABLE_ENTRIES:
            offset = address - ADDR_LOG_BASE
            self.tables[offset >> 8][offset & 0xFF] = data & 0xFFFFFFFF
            self.table_known[offset >> 8][offset & 0xFF] = True
            self.table_defined[offset >> 8][offset & 0xFF] = True
            self.tables_stale = False

    # Neighborhood choice on arrival

    def classify(self, count, row):
        variance = ((self.gain[row] * count) >> 8) + self.noise[row]
        if self.force:
            klass = (SINGLE, MID, WIDE)[self.force - 1]
        elif count >= 4096:
            klass = SINGLE
        elif (variance << 12) >= self.t_wide * count * count:
            klass = WIDE
        elif (variance << 12) >= self.t_mid * count * count:
            klass = MID
        else:
            klass = SINGLE
        weight = (0, self.w_mid, self.w_wide)[klass]
        return klass, weight

    # Window evaluation at close

    def neighborhood(self, row, channel):
        klass = self.klass[row][channel]
        if klass == SINGLE:
            return [self.current[row][channel]]

        rows = (max(row - 1, 0), row, min(row + 1, ROWS - 1))
        samples = [self.current[r][c] for r in rows for c in (channel - 1, channel, channel + 1)]
        if klass == MID:
            return samples

        if self.use_prev:
            if self.previous is None:
                raise ModelError("previous view used but none stored")
            source = self.previous
        else:
            source = self.current
        for row_step, channel_step in PREVIOUS_ORDER[:self.width - 9]:
            samples.append(source[rows[1 + row_step]][channel + channel_step])
        return samples

    def window_value(self, lane, row, channel):
        original = self.current[row][channel]
        mean = trimmed_mean(self.neighborhood(row, channel), self.width)
        filtered = blend(original, mean, self.weight[row][channel])
        return attenuation(filtered, self.reference, self.lane_entry(lane))

    # Input words

    def data(self, index, word):
        if not self.in_view:
            self.drop_count = (self.drop_count + 1) & 0xFFFF
            return

        beat = self.beat
        channel = beat >> 4
        slot = beat & 15
        for lane in range(LANES):
            row = ROWS_PER_PART * lane + slot
            count = field(word, 20 * lane + 19, 20 * lane)
            self.current[row][channel] = count
            self.klass[row][channel], self.weight[row][channel] = self.classify(count, row)

        for lane, row, window_channel in SCHEDULE[beat]:
            value = self.window_value(lane, row, window_channel)
            self.expected.append(value_line(lane, index, value))
            if value == VALUE_MAX:
                self.sat_count += 1

        self.beat += 1
        if self.beat == BEATS_PER_VIEW:
            self.in_view = False
            self.buffer_valid = self.view_clean
            self.previous = self.current if self.view_clean else None
            self.new_view_store()

    def view(self, word):
        number = field(word, 47, 32)
        reference = field(word, 19, 0)
        header = (HEADER_VIEW << 60) | (number << 32) | reference
        self.expected.append(control_line(header))

        if reference == 0:
            self.reference = 0
        else:
            self.reference = log_of(reference, self.lane_entry(0))
        self.view_count = (self.view_count + 1) & 0xFFFF
        self.sat_count = 0

        if self.in_view and self.beat > 0:
            self.abort_count = (self.abort_count + 1) & 0xFFFF
            self.buffer_valid = False
            self.previous = None

        self.in_view = True
        self.beat = 0
        self.view_clean = True
        self.use_prev = self.buffer_valid
        self.new_view_store()

    def control(self, word):
        opcode = field(word, 79, 76)
        if opcode == OP_VIEW:
            self.view(word)
        elif opcode == OP_WRITE:
            self.write_register(field(word, 63, 48), field(word, 31, 0))
        elif opcode == OP_READ:
            tag = field(word, 47, 32)
            data = self.read_register(field(word, 63, 48))
            self.expected.append(control_line((HEADER_READ << 60) | (tag << 32) | data))
        else:
            self.drop_count = (self.drop_count + 1) & 0xFFFF

    # Memory BIST and resets

    def bist(self, word):
        if self.in_view:
            self.use_prev = False
        self.view_clean = False
        self.buffer_valid = False
        self.previous = None

        # March C- ends with "down r0", so every table word holds zero afterwards.
        self.tables = [[0] * TABLE_ENTRIES for _ in range(LANES)]
        self.table_known = [[False] * TABLE_ENTRIES for _ in range(LANES)]
        self.table_defined = [[True] * TABLE_ENTRIES for _ in range(LANES)]
        self.tables_stale = True
        self.bist_done = True
        self.bist_fail = bool(word & 1)

    def reset(self, word, after_bist):
        if word & 1:
            self.reset_core()
            self.expected.append(barrier_line())

            # A core reset in the transfer of a BIST request may cut the run short.
            if after_bist:
                self.table_defined = [[False] * TABLE_ENTRIES for _ in range(LANES)]

    def check_after_bist(self, index, word):
        kind = field(word, 87, 84)
        if kind != STIM_CTRL:
            return
        opcode = field(word, 79, 76)
        address = field(word, 63, 48)
        free = (ADDR_FORCE <= address <= ADDR_W_MID
                or ADDR_GAIN_BASE <= address < ADDR_GAIN_BASE + ROWS
                or ADDR_NOISE_BASE <= address < ADDR_NOISE_BASE + ROWS)
        if opcode != OP_WRITE or not free:
            raise ModelError(f"line {index}: control word after a BIST run depends on its order")

    # Whole case

    def run(self, stimulus):
        self.expected = []
        after_bist = False
        for index, word in enumerate(stimulus):
            kind = field(word, 87, 84)
            if after_bist and self.strict:
                self.check_after_bist(index, word)

            if kind == STIM_END:
                break
            if kind == STIM_DATA:
                self.data(index, word)
            elif kind == STIM_CTRL:
                self.control(word)
            elif kind == STIM_BIST:
                self.bist(word)
            elif kind == STIM_RESET:
                self.reset(word, after_bist)
            elif kind in (STIM_IDLE, STIM_HOLD):
                pass
            else:
                raise ModelError(f"line {index}: unknown kind {kind}")
            after_bist = kind == STIM_BIST
        self.expected.append(end_line())
        return self.expected


def run(stimulus, wide_samples=None, strict=True):
    return LsfModel(wide_samples, strict).run(stimulus)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def read_stimulus(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def format_stimulus(words):
    return "".join(f"{word:022x}\n" for word in words)


def format_expected(words):
    return "".join(f"{word:020x}\n" for word in words)


def main(arguments):
    if len(arguments) != 1:
        sys.stderr.write("usage: lsf_model.py NAME.stim > NAME.exp\n")
        return 2
    sys.stdout.write(format_expected(run(read_stimulus(arguments[0]))))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
