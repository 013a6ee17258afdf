#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : self-checks of the reference model
# ----------------------------------------------------------------------------

import math
import unittest

import lsf_model as model
from gen_cases import Case, flat

LN4_VALUE = round(math.log(4) * 4096)
LN2_VALUE = round(math.log(2) * 4096)


def values_of(expected):
    return [word for word in expected if word >> 76 == model.EXP_VALUE]


def controls_of(expected):
    return [word & ((1 << 64) - 1) for word in expected if word >> 76 == model.EXP_CTRL]


def value(word):
    return word & 0xFFFF


def lane(word):
    return (word >> 72) & 0x3


def index(word):
    return (word >> 32) & 0xFFFFFFFF


def loaded_case():
    case = Case("self_check")
    case.load_tables()
    return case


class Arithmetic(unittest.TestCase):

    def test_trim_constants_at_eighteen(self):
        self.assertEqual(model.trim_constants(1, 18), (8, 0, 1, 65536))
        self.assertEqual(model.trim_constants(9, 18), (4, 2, 5, 13107))
        self.assertEqual(model.trim_constants(18, 18), (0, 4, 10, 6554))

    def test_default_thresholds(self):
        checker = model.LsfModel(wide_samples=18)
        classes = {count: checker.classify(count, 0) for count in (0, 16, 17, 99, 100, 4096)}
        self.assertEqual(classes[0], (model.WIDE, 256))
        self.assertEqual(classes[16], (model.WIDE, 256))
        self.assertEqual(classes[17], (model.MID, 128))
        self.assertEqual(classes[99], (model.MID, 128))
        self.assertEqual(classes[100], (model.SINGLE, 0))
        self.assertEqual(classes[4096], (model.SINGLE, 0))

    def test_blend_rounding(self):
        self.assertEqual(model.blend(1000, 2000, 256), 2000)
        self.assertEqual(model.blend(1000, 2000, 128), 1500)
        self.assertEqual(model.blend(2000, 1000, 128), 1500)
        self.assertEqual(model.blend(1000, 1003, 128), 1002)
        self.assertEqual(model.blend(1003, 1000, 128), 1002)
        self.assertEqual(model.blend(1000, 2000, 0), 1000)

    def test_log_of_zero(self):
        self.assertEqual(model.attenuation(0, 0, lambda index: 0), 0xFFFF)


class Views(unittest.TestCase):

    def test_flat_field_every_class(self):
        case = loaded_case()
        for force in (1, 2, 3, 3):
            case.write(model.ADDR_FORCE, force)
            case.view(4000)
            case.beats(flat(1000), 0, model.BEATS_PER_VIEW)
        values = values_of(model.run(case.finish()))

        self.assertEqual(len(values), 4 * 254 * 64)
        for word in values:
            self.assertLessEqual(abs(value(word) - LN4_VALUE), 1)

    def test_output_order(self):
        case = loaded_case()
        case.view(4000)
        first = len(case.lines)
        case.beats(flat(1000), 0, model.BEATS_PER_VIEW)
        values = values_of(model.run(case.finish()))
        lanes = [[index(word) - first for word in values if lane(word) == q] for q in range(4)]

        for beats in lanes:
            self.assertEqual(len(beats), 254 * 16)
            self.assertEqual(beats, sorted(beats))
        self.assertEqual(lanes[0][:16], [33] + list(range(34, 47)) + [47, 47])
        self.assertEqual(lanes[1][:16], list(range(34, 47)) + [47, 47, 47])
        self.assertEqual(lanes[3][-1], model.BEATS_PER_VIEW - 1)

    def test_closing_beat_is_last_arrival(self):
        closing = {}
        for beat, windows in enumerate(model.SCHEDULE):
            for _, row, channel in windows:
                closing[(row, channel)] = beat
        self.assertEqual(len(closing), 254 * 64)

        for (row, channel), beat in closing.items():
            rows = {max(row - 1, 0), row, min(row + 1, model.ROWS - 1)}
            last = max(16 * (channel + 1) + (r % 16) for r in rows)
            self.assertEqual(beat, last, (row, channel))

    def test_view_without_beats_keeps_previous(self):
        expected = {}
        for second_beats in (0, 1):
            case = loaded_case()
            case.write(model.ADDR_FORCE, 3)
            case.view(4000)
            case.beats(flat(3000), 0, model.BEATS_PER_VIEW)
            case.view(4000)
            case.beats(flat(3000), 0, second_beats)
            case.view(4000)
            case.beats(flat(1000), 0, 40)
            case.read(model.ADDR_ABORT_COUNT)
            result = model.run(case.finish(), wide_samples=18)
            expected[second_beats] = (values_of(result)[-1], controls_of(result)[-1])

        # Nine samples of 1000 and nine of 3000 keep five of each, a mean of 2000.
        kept, abort_count = expected[0]
        self.assertLessEqual(abs(value(kept) - LN2_VALUE), 1)
        self.assertEqual(abort_count & 0xFFFF, 0)

        aborted, abort_count = expected[1]
        self.assertLessEqual(abs(value(aborted) - LN4_VALUE), 1)
        self.assertEqual(abort_count & 0xFFFF, 1)

    def test_zero_count_and_zero_reference(self):
        case = loaded_case()
        case.write(model.ADDR_FORCE, 1)
        case.view(4000)
        case.beats(flat(0), 0, 64)
        case.view(0)
        case.beats(flat(1000), 0, 64)
        values = values_of(model.run(case.finish()))
        first_view = [value(word) for word in values if index(word) < 1024 + 3 + 64]
        second_view = [value(word) for word in values if index(word) > 1024 + 3 + 64]
        self.assertTrue(first_view and all(item == 0xFFFF for item in first_view))
        self.assertTrue(second_view and all(item == 0 for item in second_view))

    def test_row_gain_applies_on_arrival(self):
        case = loaded_case()
        case.view(4000)
        case.beats(flat(50), 0, 164)
        case.write(model.ADDR_GAIN_BASE + 5, 0x800)
        case.beats(flat(50), 164, 200)
        checker = model.LsfModel(wide_samples=18)
        checker.run(case.finish())
        self.assertEqual(checker.klass[5][9], model.MID)
        self.assertEqual(checker.klass[5][10], model.WIDE)
        self.assertEqual(checker.klass[21][10], model.MID)


class Events(unittest.TestCase):

    def test_bist_needs_table_reload(self):
        case = loaded_case()
        case.view(4000)
        case.beats(flat(1000), 0, 100)
        case.bist()
        case.beats(flat(1000), 100, 200)
        with self.assertRaises(model.ModelError):
            model.run(case.finish())

    def test_bist_status_and_zero_tables(self):
        case = loaded_case()
        case.bist(pending=(model.ADDR_FORCE, 2))
        case.read(model.ADDR_STATUS)
        case.read(model.ADDR_LOG_BASE + 17)
        case.read(model.ADDR_FORCE)
        responses = controls_of(model.run(case.finish()))
        self.assertEqual([word & 0xFFFFFFFF for word in responses], [0b010100, 0, 2])

    def test_core_reset(self):
        case = loaded_case()
        case.write(model.ADDR_T_MID, 0x33)
        case.view(4000)
        case.beats(flat(1000), 0, 300)
        case.reset(core=True)
        case.beats(flat(1000), 0, 2)
        case.read(model.ADDR_T_MID)
        case.read(model.ADDR_DROP_COUNT)
        case.read(model.ADDR_STATUS)
        case.read(model.ADDR_LOG_BASE + 256 * 2 + 9)
        expected = model.run(case.finish())
        kinds = [word >> 76 for word in expected]
        self.assertEqual(kinds.count(model.EXP_BARRIER), 1)
        barrier = kinds.index(model.EXP_BARRIER)
        self.assertNotIn(model.EXP_VALUE, kinds[barrier:])

        responses = [word & 0xFFFFFFFF for word in controls_of(expected[barrier:])]
        self.assertEqual(responses[:3], [0x29, 2, 0b000100])
        segment = math.floor(math.log(1 + 9 / 256) * (1 << 20) + 0.5)
        self.assertEqual(responses[3] & 0xFFFFF, segment + 2)

    def test_test_reset_alone_changes_nothing(self):
        results = []
        for with_reset in (False, True):
            case = loaded_case()
            case.view(4000)
            case.beats(flat(1000), 0, 300)
            if with_reset:
                case.reset(core=False, test=True)
            case.beats(flat(1000), 300, 600)
            expected = model.run(case.finish())
            results.append([word for word in expected if word >> 76 != model.EXP_END])
        self.assertEqual(len(results[0]), len(results[1]))
        self.assertEqual([value(word) for word in results[0]], [value(word) for word in results[1]])


class SaturatedCount(unittest.TestCase):

    def sat_reads(self, case):
        responses = controls_of(model.run(case.finish()))
        return [word & 0xFFFFFFFF for word in responses if word >> 60 == model.HEADER_READ]

    def test_each_lane_counts(self):
        case = loaded_case()
        case.write(model.ADDR_FORCE, 1)
        case.view(4000)
        case.beats(lambda beat: [0, 1000, 0, 0] if beat == 16 * 5 + 3 else [1000] * 4, 0, 200)
        case.read(model.ADDR_SAT_COUNT)
        case.beats(flat(0), 200, 232)
        case.read(model.ADDR_SAT_COUNT)
        first, second = self.sat_reads(case)
        self.assertEqual(first, 3)
        self.assertGreater(second, first)

    def test_clear_and_keep(self):
        case = loaded_case()
        case.write(model.ADDR_FORCE, 1)
        case.view(4000)
        case.beats(flat(0), 0, 64)
        case.read(model.ADDR_SAT_COUNT)
        case.write(model.ADDR_SAT_COUNT, 0)
        case.reset(core=False, test=True)
        case.bist(pending=(model.ADDR_FORCE, 1))
        case.load_tables()
        case.read(model.ADDR_SAT_COUNT)
        case.view(4000)
        case.read(model.ADDR_SAT_COUNT)
        case.beats(flat(0), 0, 64)
        case.reset(core=True)
        case.read(model.ADDR_SAT_COUNT)
        before, kept, after_view, after_reset = self.sat_reads(case)
        self.assertEqual(before, 2 * 64)
        self.assertEqual(kept, before)
        self.assertEqual(after_view, 0)
        self.assertEqual(after_reset, 0)

    def test_full_view(self):
        case = loaded_case()
        case.view(4000)
        case.beats(flat(0), 0, model.BEATS_PER_VIEW)
        case.read(model.ADDR_SAT_COUNT)
        self.assertEqual(self.sat_reads(case), [4 * 254 * 16])


if __name__ == "__main__":
    unittest.main()
