#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : test vectors for the top-level testbench
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys
import zlib

import lsf_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

FLAT_COUNT     = 1000
FLAT_REFERENCE = 4000

# Bits that each control word leaves unused (interface document, section 2)
VIEW_IGNORED  = (((1 << 28) - 1) << 48) | (((1 << 12) - 1) << 20)
WRITE_IGNORED = (((1 << 12) - 1) << 64) | (((1 << 16) - 1) << 32)
READ_IGNORED  = (((1 << 12) - 1) << 64) | ((1 << 32) - 1)


# ----------------------------------------------------------------------------
# Log table contents
# ----------------------------------------------------------------------------

def log_table(lane):
    segment = [math.floor(math.log(1 + i / 256) * (1 << 20) + 0.5) for i in range(256)]
    segment.append(model.LN2)
    words = []
    for i in range(256):
        slope = segment[i + 1] - segment[i]
        words.append((slope << 20) | (segment[i] + lane))
    return words


TABLES = [log_table(lane) for lane in range(model.LANES)]


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, name):
        self.name = name
        self.random = random.Random(zlib.crc32(name.encode()))
        self.lines = []
        self.tag = 0
        self.view_number = 0

    def data(self, counts, at_once=False):
        self.lines.append(model.stim_line(model.STIM_DATA, model.data_word(counts)) | (model.STIM_AT_ONCE if at_once else 0))

    def control(self, word, at_once=False):
        self.lines.append(model.stim_line(model.STIM_CTRL, word) | (model.STIM_AT_ONCE if at_once else 0))

    def view(self, reference, ignored=0, number=None, at_once=False):
        if number is not None:
            self.view_number = number
        self.control(model.view_word(self.view_number, reference) | (ignored & VIEW_IGNORED), at_once)
        self.view_number = (self.view_number + 1) & 0xFFFF

    def write(self, address, data, ignored=0, at_once=False):
        self.control(model.write_word(address, data) | (ignored & WRITE_IGNORED), at_once)

    def read(self, address, ignored=0, tag=None, at_once=False):
        if tag is not None:
            self.tag = tag
        self.control(model.read_word(address, self.tag) | (ignored & READ_IGNORED), at_once)
        self.tag = (self.tag + 1) & 0xFFFF

    def idle(self, cycles):
        self.lines.append(model.idle_line(cycles))

    def hold(self, cycles):
        self.lines.append(model.hold_line(cycles))

    def junk(self):
        return self.random.getrandbits(80)

    def opcode(self, opcode, payload=0):
        self.control((opcode << 76) | payload)

    def bist(self, pending=None):
        self.lines.append(model.bist_line())
        if pending is not None:
            self.write(*pending)

    def reset(self, core=True, test=False, length=0):
        self.lines.append(model.reset_line(core, test, length))

    def load_tables(self):
        for lane in range(model.LANES):
            for index, word in enumerate(TABLES[lane]):
                self.write(model.ADDR_LOG_BASE + 256 * lane + index, word)

    def beats(self, counts_of, first, last):
        for beat in range(first, last):
            self.data(counts_of(beat))

    def finish(self):
        self.lines.append(model.stim_line(model.STIM_END))
        return self.lines


# ----------------------------------------------------------------------------
# Sample patterns
# ----------------------------------------------------------------------------

def rows_of(beat):
    return [model.ROWS_PER_PART * lane + (beat & 15) for lane in range(model.LANES)]


def ramp(base):
    return lambda beat: [base + 64 * (beat >> 4) + row for row in rows_of(beat)]


def flat(count):
    return lambda beat: [count] * model.LANES


def low_counts(generator):
    return lambda beat: [generator.randint(0, 15) for _ in range(model.LANES)]


def spread_counts(generator):
    return lambda beat: [generator.randint(0, 4095) for _ in range(model.LANES)]


def mixed_count(generator):
    pick = generator.random()
    if pick < 0.25:
        return generator.randint(0, 20)
    if pick < 0.5:
        return generator.randint(17, 150)
    if pick < 0.7:
        return generator.randint(150, 5000)
    if pick < 0.75:
        return generator.choice((0, 1, 4095, 4096, model.SAMPLE_MAX))
    return generator.randint(0, model.SAMPLE_MAX)


def mixed_counts(generator):
    return lambda beat: [mixed_count(generator) for _ in range(model.LANES)]


def near_threshold(generator):
    return lambda beat: [generator.randint(8, 160) for _ in range(model.LANES)]


# ----------------------------------------------------------------------------
# Random register traffic
# ----------------------------------------------------------------------------

def random_write(case):
    generator = case.random
    pick = generator.random()
    if pick < 0.25:
        row = generator.randrange(model.ROWS)
        case.write(model.ADDR_GAIN_BASE + row, generator.randint(0x040, 0x600))
    elif pick < 0.45:
        row = generator.randrange(model.ROWS)
        case.write(model.ADDR_NOISE_BASE + row, generator.randint(0, 400))
    elif pick < 0.55:
        case.write(model.ADDR_T_WIDE, generator.randint(0x0040, 0x0400))
    elif pick < 0.65:
        case.write(model.ADDR_T_MID, generator.randint(0x0010, 0x0080))
    elif pick < 0.75:
        address = generator.choice((model.ADDR_W_WIDE, model.ADDR_W_MID))
        case.write(address, generator.randint(0, 0x1FF))
    elif pick < 0.85:
        case.write(model.ADDR_FORCE, generator.choice((0, 0, 0, 1, 2, 3)))
    else:
        lane = generator.randrange(model.LANES)
        index = generator.randrange(256)
        word = TABLES[lane][index] + generator.randint(0, 40)
        case.write(model.ADDR_LOG_BASE + 256 * lane + index, word)


def random_read(case):
    generator = case.random
    pick = generator.random()
    if pick < 0.3:
        case.read(generator.choice((model.ADDR_ID, model.ADDR_STATUS, model.ADDR_VIEW_COUNT,
                                    model.ADDR_ABORT_COUNT, model.ADDR_DROP_COUNT,
                                    model.ADDR_REF)))
    elif pick < 0.5:
        case.read(generator.randint(model.ADDR_FORCE, model.ADDR_W_MID))
    elif pick < 0.8:
        base = generator.choice((model.ADDR_GAIN_BASE, model.ADDR_NOISE_BASE))
        case.read(base + generator.randrange(model.ROWS))
    elif pick < 0.9:
        case.read(model.ADDR_LOG_BASE + generator.randrange(1024))
    else:
        case.read(generator.choice((0x0006, 0x0015, 0x0140, 0x0240, 0x0FFF, 0x1400, 0xFFFF)))


def wide_noise(case, skip_rows=()):
    # A large row noise makes every count below 4096 take the wide neighborhood.
    for row in range(model.ROWS):
        if row not in skip_rows:
            case.write(model.ADDR_NOISE_BASE + row, model.SAMPLE_MAX)


def random_registers(case, count):
    for _ in range(count):
        random_write(case)


def traffic_view(case, reference, counts_of, beats, rate):
    case.view(reference)
    for beat in range(beats):
        if case.random.random() < rate:
            for _ in range(case.random.randint(1, 4)):
                if case.random.random() < 0.5:
                    random_write(case)
                else:
                    random_read(case)
        case.data(counts_of(beat))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload")
    case.load_tables()
    for _ in range(4):
        case.view(0xFFFFF)
        case.beats(low_counts(case.random), 0, model.BEATS_PER_VIEW)
    return case


def case_random():
    case = Case("random")
    case.load_tables()
    random_registers(case, 40)
    for _ in range(3):
        reference = case.random.randint(0x40000, model.SAMPLE_MAX)
        traffic_view(case, reference, mixed_counts(case.random), model.BEATS_PER_VIEW, 0.01)
        case.read(model.ADDR_STATUS)
    case.read(model.ADDR_VIEW_COUNT)
    case.read(model.ADDR_REF)
    return case


def case_ramp_forced():
    case = Case("ramp_forced")
    case.load_tables()

    # Each wide view lies close to its previous view and far from the view before
    # that, so a sample taken from two views back is not trimmed off.
    case.write(model.ADDR_FORCE, 2)
    case.view(0xFFFFF)
    case.beats(ramp(60000), 0, model.BEATS_PER_VIEW)
    case.view(0xFFFFF)
    case.beats(ramp(2000), 0, model.BEATS_PER_VIEW)

    case.write(model.ADDR_FORCE, 3)
    case.view(0xFFFFF)
    case.beats(ramp(4000), 0, model.BEATS_PER_VIEW)
    case.view(0xFFFFF)
    case.beats(ramp(1000), 0, 1024)

    for force in (1, 2, 3):
        case.write(model.ADDR_FORCE, force)
        case.view(FLAT_REFERENCE)
        case.beats(flat(FLAT_COUNT), 0, 1024)
    return case


def case_control():
    case = Case("control")
    case.load_tables()
    generator = case.random

    # Words outside a view
    case.read(model.ADDR_ID)
    case.read(model.ADDR_STATUS)
    case.beats(mixed_counts(generator), 0, 3)
    case.opcode(0, 0x123456789)
    case.opcode(4, 0x0001_0000_0000_0000_0005)
    case.opcode(15)
    case.read(model.ADDR_DROP_COUNT)

    # Early VIEW and a READ after beat 165
    case.view(0x80000)
    case.beats(mixed_counts(generator), 0, 1000)
    case.view(0x90000)
    case.read(model.ADDR_ABORT_COUNT)
    case.read(model.ADDR_STATUS)
    case.beats(low_counts(generator), 0, 166)
    case.read(model.ADDR_STATUS)
    case.beats(low_counts(generator), 166, model.BEATS_PER_VIEW)

    case.beats(mixed_counts(generator), 0, 2)
    case.read(model.ADDR_DROP_COUNT)
    case.read(model.ADDR_STATUS)

    # VIEW after VIEW
    case.view(0xA0000)
    case.view(0xB0000)
    case.read(model.ADDR_ABORT_COUNT)
    case.beats(low_counts(generator), 0, 600)
    case.read(model.ADDR_VIEW_COUNT)
    case.read(model.ADDR_ABORT_COUNT)
    case.read(model.ADDR_DROP_COUNT)
    case.read(model.ADDR_REF)

    # Read-only, unmapped and oversized writes
    case.write(model.ADDR_VIEW_COUNT, 0x1234)
    case.write(model.ADDR_ID, 0)
    case.write(0x0006, 0xFFFF)
    case.write(model.ADDR_GAIN_BASE + 64, 0x300)
    case.read(model.ADDR_VIEW_COUNT)
    case.read(model.ADDR_ID)
    case.read(0x0006)
    case.read(model.ADDR_GAIN_BASE + 64)
    case.read(model.ADDR_LOG_BASE + 256 * 3 + 255)

    case.write(model.ADDR_W_WIDE, 0x1FF)
    case.write(model.ADDR_GAIN_BASE + 7, 0xFFFF)
    case.write(model.ADDR_NOISE_BASE + 7, 0xFFFFFF)
    case.read(model.ADDR_W_WIDE)
    case.read(model.ADDR_GAIN_BASE + 7)
    case.read(model.ADDR_NOISE_BASE + 7)

    # Zero reference and zero counts
    case.write(model.ADDR_FORCE, 1)
    case.view(0)
    case.read(model.ADDR_REF)
    case.beats(mixed_counts(generator), 0, 300)
    case.read(model.ADDR_ABORT_COUNT)
    case.read(model.ADDR_STATUS)
    return case


def case_row_constants():
    case = Case("row_constants")
    case.load_tables()
    counts_of = near_threshold(case.random)

    case.view(0xFFFFF)
    case.beats(counts_of, 0, 164)
    for lane in range(model.LANES):
        case.write(model.ADDR_GAIN_BASE + 16 * lane + 5, 0x800)
    case.write(model.ADDR_NOISE_BASE + 6, 300)
    case.write(model.ADDR_GAIN_BASE + 20, 0x040)
    case.beats(counts_of, 164, 700)

    case.write(model.ADDR_GAIN_BASE + 5, 0x100)
    case.write(model.ADDR_NOISE_BASE + 37, 2000)
    case.write(model.ADDR_T_MID, 0x0050)
    case.beats(counts_of, 700, 1200)

    case.read(model.ADDR_GAIN_BASE + 5)
    case.read(model.ADDR_GAIN_BASE + 21)
    case.read(model.ADDR_NOISE_BASE + 6)
    case.read(model.ADDR_T_MID)
    return case


def case_bist_midview():
    case = Case("bist_midview")
    case.load_tables()
    wide_noise(case, skip_rows=(40,))
    counts_of = spread_counts(case.random)

    case.view(0xFFFFF)
    case.beats(counts_of, 0, model.BEATS_PER_VIEW)

    case.view(0xFFFFF)
    case.beats(counts_of, 0, 2000)
    case.bist(pending=(model.ADDR_GAIN_BASE + 40, 0xFFF))
    case.load_tables()
    case.read(model.ADDR_STATUS)
    case.beats(counts_of, 2000, model.BEATS_PER_VIEW)
    case.read(model.ADDR_STATUS)

    case.view(0xFFFFF)
    case.beats(counts_of, 0, model.BEATS_PER_VIEW)
    case.read(model.ADDR_STATUS)

    case.view(0xFFFFF)
    case.beats(counts_of, 0, 1024)
    return case


def case_reset_core():
    case = Case("reset_core")
    case.load_tables()
    wide_noise(case)
    counts_of = spread_counts(case.random)

    case.view(0xFFFFF)
    case.beats(counts_of, 0, 1200)
    case.bist(pending=(model.ADDR_FORCE, 0))
    case.load_tables()
    case.beats(counts_of, 1200, 1500)
    case.write(model.ADDR_FORCE, 2)
    case.beats(counts_of, 1500, 1800)
    case.reset(core=True, length=8)

    case.beats(counts_of, 0, 1)
    case.read(model.ADDR_STATUS)
    case.read(model.ADDR_REF)
    case.read(model.ADDR_DROP_COUNT)
    case.read(model.ADDR_FORCE)
    case.read(model.ADDR_GAIN_BASE)
    case.read(model.ADDR_NOISE_BASE + 63)
    case.read(model.ADDR_LOG_BASE + 256 + 100)
    case.load_tables()
    case.read(model.ADDR_STATUS)

    case.view(0xFFFFF)
    case.beats(counts_of, 0, 1000)
    wide_noise(case)
    case.beats(counts_of, 1000, model.BEATS_PER_VIEW)
    case.read(model.ADDR_STATUS)
    case.view(0xFFFFF)
    case.beats(counts_of, 0, 600)

    case.reset(core=True, length=0)
    case.read(model.ADDR_STATUS)
    case.read(model.ADDR_VIEW_COUNT)
    return case


def case_reset_test():
    case = Case("reset_test")
    case.load_tables()
    wide_noise(case)
    counts_of = spread_counts(case.random)

    case.bist(pending=(model.ADDR_W_MID, 128))
    case.load_tables()
    case.read(model.ADDR_STATUS)

    case.view(0xFFFFF)
    case.beats(counts_of, 0, 1500)
    case.reset(core=False, test=True, length=3)
    case.beats(counts_of, 1500, model.BEATS_PER_VIEW)
    case.read(model.ADDR_STATUS)

    case.view(0xFFFFF)
    case.beats(counts_of, 0, 1024)
    case.read(model.ADDR_STATUS)
    case.read(model.ADDR_NOISE_BASE + 17)
    return case


def case_reset_min():
    case = Case("reset_min")
    case.load_tables()
    generator = case.random

    random_registers(case, 30)
    case.view(generator.randint(0x40000, model.SAMPLE_MAX))
    case.beats(mixed_counts(generator), 0, generator.randint(300, 700))
    case.reset(core=True)
    case.read(model.ADDR_STATUS)
    case.load_tables()

    random_registers(case, 10)
    case.view(generator.randint(0x40000, model.SAMPLE_MAX))
    case.beats(mixed_counts(generator), 0, 400)
    case.reset(core=False, test=True)
    case.beats(mixed_counts(generator), 400, 600)
    case.reset(core=True, test=True)
    case.read(model.ADDR_STATUS)

    # A reset directly after a BIST line lands in the request's transfer to clk.
    for core, test in ((True, False),) * 4 + ((False, True),) * 2 + ((True, True),) * 4:
        case.bist()
        case.reset(core=core, test=test)
        case.read(model.ADDR_STATUS)

    case.load_tables()
    case.view(0xFFFFF)
    case.beats(mixed_counts(generator), 0, 600)
    return case


def case_mbist():
    case = Case("mbist")

    # The first run is requested straight after the power-on reset, while an
    # engine that left reset in a running state would still be busy.
    case.read(model.ADDR_STATUS)
    case.bist(pending=(model.ADDR_NOISE_BASE, 0))
    case.read(model.ADDR_STATUS)
    case.load_tables()
    case.read(model.ADDR_LOG_BASE + 3)

    # A second request without a reset between must start a second run
    case.bist(pending=(model.ADDR_NOISE_BASE + 1, 0))
    case.read(model.ADDR_STATUS)
    case.load_tables()
    case.read(model.ADDR_STATUS)
    case.view(0xFFFFF)
    case.beats(mixed_counts(case.random), 0, 600)
    return case


def register_map():
    rows = [(model.ADDR_GAIN_BASE + row, 0x040 + 23 * row, 12) for row in range(model.ROWS)]
    rows += [(model.ADDR_NOISE_BASE + row, 1000 * row + 7, 20) for row in range(model.ROWS)]
    common = [(model.ADDR_FORCE, 2, 2), (model.ADDR_T_WIDE, 0x0123, 16), (model.ADDR_T_MID, 0x0037, 16),
              (model.ADDR_W_WIDE, 0x0FE, 9), (model.ADDR_W_MID, 0x05A, 9)]
    return rows + common


def case_registers():
    case = Case("registers")

    # Read-only registers straight after the power-on reset, REF among them
    for address in (model.ADDR_ID, model.ADDR_STATUS, model.ADDR_VIEW_COUNT,
                     model.ADDR_ABORT_COUNT, model.ADDR_DROP_COUNT, model.ADDR_REF,
                     model.ADDR_SAT_COUNT):
        case.read(address)
    case.load_tables()

    # Every row constant and common register, with the unused bits of each
    # word set. A read with its unused data bits set must not write.
    registers = register_map()
    for address, value, width in registers:
        case.write(address, value | (case.junk() << width), case.junk())
    for address, _, _ in registers:
        case.read(address, case.junk())
    for address, _, _ in registers:
        case.read(address)

    # Each address bit flipped in turn, for one row of every partition and
    # for the common registers
    bases = [model.ADDR_GAIN_BASE + 16 * lane + 3 + 4 * lane for lane in range(model.LANES)]
    bases += [model.ADDR_NOISE_BASE + 16 * lane + 5 + 2 * lane for lane in range(model.LANES)]
    bases += [model.ADDR_FORCE, model.ADDR_T_WIDE, model.ADDR_T_MID, model.ADDR_W_WIDE, model.ADDR_W_MID]
    aliases = []
    for base in bases:
        for bit in range(16):
            alias = base ^ (1 << bit)
            if alias not in aliases:
                aliases.append(alias)
    for alias in aliases:
        case.write(alias, case.random.getrandbits(32))
    for address, _, _ in registers:
        case.read(address)
    for alias in aliases:
        case.read(alias)

    # VIEW words whose unused address field names a partition register. Each
    # follows a WRITE, so a bus access left over from it would write there.
    targets = [model.ADDR_FORCE, model.ADDR_T_WIDE, model.ADDR_W_MID]
    targets += [model.ADDR_GAIN_BASE + 16 * lane + 11 for lane in range(model.LANES)]
    targets += [model.ADDR_NOISE_BASE + 16 * lane + 2 for lane in range(model.LANES)]
    for target in targets:
        case.write(model.ADDR_FORCE, 0)
        case.view(0xFFFFF, (target << 48) | (case.junk() & ~(0xFFFF << 48)))
        case.read(target)
    case.read(model.ADDR_VIEW_COUNT)
    case.read(model.ADDR_ABORT_COUNT)
    case.read(model.ADDR_REF)
    case.read(model.ADDR_SAT_COUNT)

    # A READ taken in the cycle after a data word that closes a window, with
    # the pipeline otherwise empty
    counts_of = low_counts(case.random)
    case.view(0xC0000)
    case.beats(counts_of, 0, 40)
    for beat in range(40, 72):
        case.data(counts_of(beat))
        case.read(model.ADDR_STATUS)
    case.beats(counts_of, 72, 120)
    case.read(model.ADDR_STATUS)
    case.read(model.ADDR_SAT_COUNT)
    return case


# ----------------------------------------------------------------------------
# Saturated values
# ----------------------------------------------------------------------------
# Output stalls at full input rate
# ----------------------------------------------------------------------------

# Every beat is offered at once, so that the pipeline is full when a hold
# drops out_ready and the queue takes all values in flight.
def case_stall_full():
    case = Case("stall_full")
    case.load_tables()
    counts_of = mixed_counts(case.random)
    holds = {300: 40, 901: 120, 1702: 400, 2603: 33, 3404: 250}
    case.view(0xFFFFF)
    for beat in range(model.BEATS_PER_VIEW):
        case.data(counts_of(beat), at_once=True)
        if beat in holds:
            case.hold(holds[beat])
    case.read(model.ADDR_STATUS)
    return case


# ----------------------------------------------------------------------------

# Lanes set in a 4-bit pattern. The patterns give 0xFFFF in 0 to 4 lanes
# of one cycle.
def lanes_of(pattern):
    return [lane for lane in range(model.LANES) if pattern >> lane & 1]


# Counts of 1 give the largest values, 0xDDCF at an I0 of 0xFFFFF.
def high_values(generator):
    return lambda beat: [generator.choice((1, 1, generator.randint(1, model.SAMPLE_MAX))) for _ in range(model.LANES)]


# With FORCE at 1 each sample is its own value, so a count of 0 gives 0xFFFF
# in its lane and no other count does. One row of every channel takes the
# channel's pattern, and the channels listed and the last four are 0
# throughout.
def single_zeros(generator, zero_channels):
    def counts_of(beat):
        channel = beat >> 4
        row = beat & 15
        counts = [generator.randint(100, 60000) for _ in range(model.LANES)]
        if channel in zero_channels or channel >= 252:
            return [0] * model.LANES
        if row == channel % 13 + 1:
            for lane in lanes_of(channel % 16):
                counts[lane] = 0
        return counts
    return counts_of


# Patches of 0 over three rows and three channels, in the lanes of a pattern.
# A sample of 0 takes the wide class, so each patch gives 0xFFFF where its
# filtered count is 0.
def zero_patches(generator):
    def counts_of(beat):
        channel = beat >> 4
        row = beat & 15
        counts = [generator.randint(100, 60000) for _ in range(model.LANES)]
        if channel >= 252:
            return [0] * model.LANES
        start = channel - channel % 12
        first_row = start % 11 + 2
        if 12 <= start and channel - start < 3 and first_row <= row < first_row + 3:
            for lane in lanes_of(start // 12 % 15 + 1):
                counts[lane] = 0
        return counts
    return counts_of


def case_sat_count():
    case = Case("sat_count")
    generator = case.random
    case.read(model.ADDR_SAT_COUNT)
    case.load_tables()
    case.write(model.ADDR_FORCE, 1)

    # No saturated value
    case.view(0xFFFFF)
    case.beats(high_values(generator), 0, 600)
    case.read(model.ADDR_SAT_COUNT, at_once=True)

    # Zeros in every lane pattern, READ in mid-view, and the last beats
    # saturated in every lane with a READ at once and after idle cycles
    counts_of = single_zeros(generator, (100,))
    case.view(0xFFFFF)
    case.beats(counts_of, 0, 1631)
    case.read(model.ADDR_SAT_COUNT, at_once=True)
    case.write(model.ADDR_FORCE, 1)
    case.beats(counts_of, 1631, 2500)
    case.read(model.ADDR_SAT_COUNT)
    case.beats(counts_of, 2500, model.BEATS_PER_VIEW)
    case.read(model.ADDR_SAT_COUNT, at_once=True)
    case.idle(300)
    case.read(model.ADDR_SAT_COUNT)

    # Every value saturated, then WRITE, data outside a view and a read
    # response with 0xFFFF in two lanes
    case.view(0xFFFFF)
    case.beats(flat(0), 0, model.BEATS_PER_VIEW)
    case.read(model.ADDR_SAT_COUNT, at_once=True)
    case.write(model.ADDR_SAT_COUNT, 0, at_once=True)
    case.write(model.ADDR_FORCE, 1)
    case.read(model.ADDR_SAT_COUNT)
    case.beats(flat(0), 0, 3)
    case.read(model.ADDR_DROP_COUNT)
    case.read(model.ADDR_SAT_COUNT)
    case.write(model.ADDR_NOISE_BASE + 5, 0xFFFF)
    case.read(model.ADDR_NOISE_BASE + 5, tag=0xFFFF)
    case.read(model.ADDR_SAT_COUNT)

    # VIEW after VIEW, the first with 0xFFFF in two lanes of its header
    case.write(model.ADDR_FORCE, 0)
    case.view(0xFFFFF, number=0xFFFF)
    case.view(0xFFFFF, at_once=True)
    case.read(model.ADDR_SAT_COUNT, at_once=True)

    # Filtered counts of 0, then a VIEW at once after the last beat
    counts_of = zero_patches(generator)
    case.beats(counts_of, 0, 3000)
    case.read(model.ADDR_SAT_COUNT)
    case.beats(counts_of, 3000, model.BEATS_PER_VIEW)
    case.view(0xFFFFF, at_once=True)
    case.read(model.ADDR_SAT_COUNT, at_once=True)

    # Aborted view
    case.write(model.ADDR_FORCE, 1)
    counts_of = single_zeros(generator, (40, 41, 42))
    case.beats(counts_of, 0, 300)
    case.read(model.ADDR_SAT_COUNT, at_once=True)
    case.beats(counts_of, 300, 400)
    case.view(0xFFFFF, at_once=True)
    case.read(model.ADDR_SAT_COUNT, at_once=True)

    # out_ready low while saturated values wait at the port
    case.beats(counts_of, 0, 690)
    case.hold(400)
    case.beats(counts_of, 690, 1000)
    case.read(model.ADDR_SAT_COUNT, at_once=True)

    # BIST, trst_n alone and rst_n alone in mid-view
    case.bist(pending=(model.ADDR_FORCE, 1))
    case.load_tables()
    case.read(model.ADDR_SAT_COUNT)
    case.read(model.ADDR_STATUS)
    case.beats(counts_of, 1000, 1400)
    case.read(model.ADDR_SAT_COUNT)
    case.beats(counts_of, 1400, 1700)
    case.reset(core=False, test=True)
    case.beats(counts_of, 1700, 2000)
    case.read(model.ADDR_SAT_COUNT)
    case.beats(counts_of, 2000, 2300)
    case.reset(core=True)
    case.read(model.ADDR_SAT_COUNT)
    case.read(model.ADDR_VIEW_COUNT)
    case.read(model.ADDR_STATUS)
    return case


# Zeros in a random set of lanes of each beat, so that the count steps by 0
# to 4 in a cycle.
def lane_zeros(generator, chance):
    return lambda beat: [0 if generator.random() < chance else generator.randint(100, 60000)
                         for _ in range(model.LANES)]


def case_sat_carry():
    case = Case("sat_carry")
    generator = case.random
    case.load_tables()
    case.write(model.ADDR_FORCE, 1)

    # One view that takes the count past 8192, read at uneven steps so that
    # every bit is read at both values and after its carries
    counts_of = lane_zeros(generator, 0.85)
    case.view(0xFFFFF)
    case.read(model.ADDR_SAT_COUNT)
    beat = 0
    while beat < model.BEATS_PER_VIEW - 200:
        step = generator.randint(60, 260)
        case.beats(counts_of, beat, beat + step)
        case.read(model.ADDR_SAT_COUNT, at_once=generator.random() < 0.5)
        beat += step
    case.beats(counts_of, beat, model.BEATS_PER_VIEW)
    case.read(model.ADDR_SAT_COUNT, at_once=True)
    return case


BUILDERS = {
    "workload":      case_workload,
    "random":        case_random,
    "ramp_forced":   case_ramp_forced,
    "control":       case_control,
    "row_constants": case_row_constants,
    "bist_midview":  case_bist_midview,
    "reset_core":    case_reset_core,
    "reset_test":    case_reset_test,
    "reset_min":     case_reset_min,
    "mbist":         case_mbist,
    "registers":     case_registers,
    "sat_count":     case_sat_count,
    "sat_carry":     case_sat_carry,
    "stall_full":    case_stall_full,
}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(BUILDERS))
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--wide-samples", type=int, default=None)
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    for name in options.names:
        stimulus = BUILDERS[name]().finish()
        expected = model.run(stimulus, options.wide_samples)
        (options.out / f"{name}.stim").write_text(model.format_stimulus(stimulus))
        (options.out / f"{name}.exp").write_text(model.format_expected(expected))
        values = sum(1 for word in expected if word >> 76 == model.EXP_VALUE)
        print(f"{name:14s} {len(stimulus):7d} lines {values:7d} values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
