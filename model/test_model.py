# ------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tfm_model as tm
import cases

DEFAULT_THRESHOLDS = tm.Thresholds(0x00405020, 0x20034004, 0x10)
DEFAULT_RULES = tm.ClassRules(0x04081802, 0x00070002, 0)


def window(cells, levels=None):
    """64 x 240 window with level 2 at the given (row, column) cells."""
    rows = [[0] * tm.MINISLOTS for _ in range(tm.ROWS)]
    for r, c in cells:
        rows[r][c] = 2 if levels is None else levels
    return rows


class LogCode(unittest.TestCase):
    def test_small_values(self):
        self.assertEqual(tm.log_code(0), 0)
        self.assertEqual(tm.log_code(1), 0)
        self.assertEqual(tm.log_code(3), 24)
        self.assertEqual(tm.log_code(16), 64)
        self.assertEqual(tm.log_code(24), 72)

    def test_scene_amplitude_one(self):
        # 8 bins of 5120, peak 5120
        self.assertEqual(tm.minislot_codes(1), (244, 196))

    def test_largest_codes(self):
        self.assertEqual(tm.log_code((1 << 35) - 1), 559)
        self.assertLessEqual(tm.minislot_codes(0xFFFF)[0], 544)


class Statistics(unittest.TestCase):
    def test_initial_word(self):
        self.assertEqual(tm.initial_stats(300, 250), (19200, 19200, 16000, 0))

    def test_elevated_update(self):
        stats, level = tm.update_stats((18000, 20000, 18000, 5), 314, 290, DEFAULT_THRESHOLDS)
        self.assertEqual(stats, (18004, 20012, 18560, 0))
        self.assertEqual(level, 1)

    def test_mean_rounds_down_and_count_reaches_threshold(self):
        stats, level = tm.update_stats((10000, 13000, 30000, 15), 187, 100, DEFAULT_THRESHOLDS)
        # X = 11968, X - M = -1032, floor(-1032 / 8) = -129
        self.assertEqual(stats, (10004, 12871, 29936, 16))
        self.assertEqual(level, 3)

    def test_mean_shift_zero_is_one(self):
        thresholds = tm.Thresholds(0x00405020, 0x20004004, 0x10)
        stats, _ = tm.update_stats((10000, 10000, 0, 0), 200, 0, thresholds)
        self.assertEqual(stats[1], 10000 + 2800 // 2)

    def test_crest_gives_strong(self):
        stats, level = tm.update_stats((20000, 20000, 10000, 0), 313, 221, DEFAULT_THRESHOLDS)
        self.assertEqual(level, 2)


class Labels(unittest.TestCase):
    def test_late_merge(self):
        cells = [(0, 3), (1, 0), (1, 1), (1, 2)]
        labeling = tm.label_window(window(cells), 0)
        self.assertEqual(labeling.regions, [(0, 1, 0, 3, 4, 4)])
        self.assertEqual(labeling.roots, [0])
        self.assertFalse(labeling.overflowed)

    def test_exactly_63_regions_do_not_overflow(self):
        labeling = tm.label_window(window([(5, c) for c in range(0, 125, 2)]), 0)
        self.assertEqual(len(labeling.regions), 63)
        self.assertFalse(labeling.overflowed)
        self.assertEqual(labeling.overflow_cells, [])

    def test_overflow(self):
        labeling = tm.label_window(window([(5, c) for c in range(0, 130, 2)]), 0)
        self.assertEqual(len(labeling.regions), 63)
        self.assertTrue(labeling.overflowed)
        self.assertEqual(labeling.overflow_cells, [(5, 126), (5, 128)])

    def test_overflow_label_never_merges(self):
        cells = [(0, c) for c in range(0, 125, 2)] + [(0, 127), (1, 125), (1, 126), (1, 128)]
        labeling = tm.label_window(window(cells), 0)
        self.assertIn((0, 1, 124, 126, 3, 3), labeling.regions)
        self.assertEqual(labeling.overflow_cells, [(0, 127), (1, 128)])

    def test_persistent_cells_are_not_labeled(self):
        rows = window([(63, c) for c in range(10, 20)])
        for c in (14, 15):
            rows[63][c] = 3
        labeling = tm.label_window(rows, 0)
        self.assertEqual(labeling.regions, [(63, 63, 10, 13, 4, 4), (63, 63, 16, 19, 4, 4)])
        self.assertEqual(labeling.persist_columns, [14, 15])

    def test_strong_only(self):
        rows = window([(10, 1), (10, 2)], levels=1)
        rows[10][3] = 2
        self.assertEqual(tm.label_window(rows, 0).regions, [(10, 10, 1, 3, 3, 1)])
        self.assertEqual(tm.label_window(rows, 1).regions, [(10, 10, 3, 3, 1, 1)])


class Painting(unittest.TestCase):
    def test_priority(self):
        regions = [
            (63, 63, 10, 40, 31, 31),
            (60, 63, 30, 50, 40, 10),
            (50, 63, 45, 47, 20, 0),
        ]
        labeling = tm.Labeling(regions, [(63, 100), (10, 120)], True, list(range(5, 13)))
        codes = tm.paint_codes(labeling, 2, DEFAULT_RULES)
        expected = [0] * tm.MINISLOTS
        for c in range(5, 10):
            expected[c] = 1
        for c in range(10, 30):
            expected[c] = 2
        for c in range(30, 51):
            expected[c] = 3
        expected[100] = 3
        self.assertEqual(codes, expected)

    def test_new_row_rule(self):
        region = (50, 61, 20, 22, 36, 0)
        self.assertEqual(tm.region_code(region, 2, DEFAULT_RULES), 0)
        self.assertEqual(tm.region_code(region, 3, DEFAULT_RULES), 1)
        self.assertEqual(tm.region_code(region, 14, DEFAULT_RULES), 1)

    def test_small_region_ignored(self):
        self.assertEqual(tm.region_code((63, 63, 5, 5, 1, 1), 2, DEFAULT_RULES), 0)
        self.assertEqual(tm.region_code((62, 63, 5, 5, 2, 2), 2, DEFAULT_RULES), 3)

    def test_beat_format(self):
        codes = [0] * tm.MINISLOTS
        codes[0] = 1
        codes[17] = 2
        codes[239] = 3
        beats = tm.mask_beats(codes, 0xABC, 0b101)
        self.assertEqual(beats[0], 0xABC0_0000_0000_0005)
        self.assertEqual(beats[1], 0xABC1_0000_0000_0010)
        self.assertEqual(beats[14], 0xABCE_E000_0000_0000)


class Mapper(unittest.TestCase):
    def scene(self, cells=()):
        scene = [6] * tm.MINISLOTS
        for c in cells:
            scene[c] = 60
        return scene

    def test_identification(self):
        self.assertEqual(tm.Mapper(4).read(tm.ID), 0x7F4D0042)
        self.assertEqual(tm.Mapper(2).read(tm.ID), 0x7F4D0024)
        self.assertEqual(tm.Mapper(3).read(tm.ID), 0x7F4D0034)

    def test_first_burst_after_reset_is_discarded(self):
        mapper = tm.Mapper(4)
        mapper.write(tm.ENABLE, 1)
        self.assertEqual(mapper.burst(0, self.scene()), (False, True))
        self.assertEqual(mapper.burst(0, self.scene()), (True, False))

    def test_newest_row_and_sequence_number(self):
        mapper = tm.Mapper(4)
        mapper.write(tm.ENABLE, 1)
        mapper.burst(0, self.scene())
        mapper.burst(0, self.scene())
        mapper.burst(0, self.scene(range(30, 60)))
        codes, beats = mapper.expected()[(0, 1, 2, 2)]
        self.assertEqual(codes, [2 if 30 <= c < 60 else 0 for c in range(tm.MINISLOTS)])
        self.assertEqual(beats[0] >> 48, 0x0020)

    def test_framing_error_keeps_statistics(self):
        mapper = tm.Mapper(4)
        mapper.write(tm.ENABLE, 1)
        mapper.burst(0, self.scene())
        mapper.burst(0, self.scene())
        low = [2] * tm.MINISLOTS
        self.assertEqual(mapper.burst(0, low, variant=1, beat=403), (False, False))
        mapper.burst(0, self.scene())
        levels = mapper.histories[0].symbols[-1][0]
        self.assertEqual(levels, tuple(1 if c < 100 else 0 for c in range(tm.MINISLOTS)))
        self.assertEqual(mapper.read(tm.FRAMING_COUNT), 1)

    def test_timing_dependent_counter_is_refused(self):
        mapper = tm.Mapper(4)
        mapper.write(tm.ENABLE, 1)
        for _ in range(3):
            mapper.burst(0, self.scene())
        with self.assertRaises(tm.Undetermined):
            mapper.read(tm.MASK_COUNT)


class RuleChanges(unittest.TestCase):
    def test_strong_threshold_met_exactly(self):
        # X = 64 * 380 = F + 64 * 80
        stats = (19200, 19200, 16000, 0)
        self.assertEqual(tm.update_stats(stats, 380, 200, DEFAULT_THRESHOLDS)[1], 2)
        changed = tm.update_stats(stats, 380, 200, DEFAULT_THRESHOLDS, tm.STRONG_PLUS_4)
        self.assertEqual(changed[1], 1)

    def test_hold_inside_the_decay_step(self):
        thresholds = tm.Thresholds(0x00405020, 0x2003F604, 0x10)
        stats = (0, 0, 244, 0)
        self.assertEqual(tm.update_stats(stats, 0, 0, thresholds)[0][2], 0)
        changed = tm.update_stats(stats, 0, 0, thresholds, tm.DECAY_WITHOUT_BIT_2)
        self.assertEqual(changed[0][2], 65534)

    def test_first_row_of_a_full_window(self):
        history = tm.History(0, 1, tm.FIRST_ROW_LOST)
        column = tuple(2 if c == 5 else 0 for c in range(tm.MINISLOTS))
        history.symbols = [(column, DEFAULT_RULES)] * 65
        self.assertEqual(history.labeling(63).regions, [(1, 63, 5, 5, 63, 63)])
        self.assertEqual(history.labeling(65).regions, [(1, 63, 5, 5, 63, 63)])
        history.change = None
        self.assertEqual(history.labeling(64).regions, [(0, 63, 5, 5, 64, 64)])

    def test_count_two_cells_after_the_last_write(self):
        cells = [(10, 20), (10, 21), (11, 19), (11, 21)]
        self.assertEqual(tm.label_window(window(cells), 0).regions, [(10, 11, 19, 21, 4, 4)])
        changed = tm.label_window(window(cells), 0, tm.COUNT_FLIP)
        self.assertEqual(changed.regions, [(10, 11, 19, 21, 3, 4)])

    def test_overflow_under_a_real_region(self):
        cells = [(5, c) for c in range(0, 125, 2)] + [(6, 0)]
        self.assertFalse(tm.label_window(window(cells), 0).overflowed)
        self.assertTrue(tm.label_window(window(cells), 0, tm.OVERFLOW_ANY_UP).overflowed)

    def test_merge_left_apart(self):
        # two segments joined below, beside a left neighbor and through the up row alone
        cells = [(10, c) for c in (0, 1, 3, 4, 20, 22)] + [(11, c) for c in (0, 1, 2, 3, 4, 21)]
        self.assertEqual(tm.label_window(window(cells), 0).regions,
                         [(10, 11, 0, 4, 9, 9), (10, 11, 20, 22, 3, 3)])
        changed = tm.label_window(window(cells), 0, tm.MERGE_LOST)
        self.assertEqual(changed.regions, [(10, 11, 0, 4, 7, 7), (10, 10, 3, 4, 2, 2),
                                           (10, 11, 20, 21, 2, 2), (10, 10, 22, 22, 1, 1)])

    def test_cell_under_an_overflow_cell(self):
        cells = [(5, c) for c in range(0, 129, 2)] + [(6, 126), (6, 128), (6, 129)]
        self.assertEqual(tm.label_window(window(cells), 0).overflow_cells,
                         [(5, 126), (5, 128), (6, 126), (6, 128), (6, 129)])
        changed = tm.label_window(window(cells), 0, tm.OVERFLOW_UNDER_LOST)
        self.assertEqual(changed.overflow_cells, [(5, 126), (5, 128), (6, 129)])

    def test_rows_without_a_symbol_read_from_the_bank(self):
        stripe = tuple(2 if c == 7 else 0 for c in range(tm.MINISLOTS))
        history = tm.History(0, 2, None, earlier=[stripe] * 3)
        history.symbols = [(stripe, DEFAULT_RULES)] * 4
        self.assertEqual(history.labeling(4).regions, [(60, 63, 7, 7, 4, 4)])
        history = tm.History(0, 2, tm.EMPTY_ROWS_READ, earlier=[stripe] * 3)
        history.symbols = [(stripe, DEFAULT_RULES)] * 4
        self.assertEqual(history.labeling(4).regions, [(57, 63, 7, 7, 7, 7)])


class Schedule(unittest.TestCase):
    def mapper(self, change=None):
        mapper = tm.Mapper(2, change)
        mapper.write(tm.ENABLE, 0x30)
        mapper.manual = True
        mapper.late = {4}
        mapper.burst(0, [6] * tm.MINISLOTS)
        return mapper

    def test_round_robin_after_the_channel_served_last(self):
        for change, chosen in ((None, 5), (tm.LOWEST_DUE_FIRST, 4)):
            mapper = self.mapper(change)
            for _ in range(4):
                mapper.burst(4, [6] * tm.MINISLOTS)
            self.assertEqual(mapper.next_pass(1)[0], 4)
            for _ in range(4):
                mapper.burst(5, [6] * tm.MINISLOTS)
                mapper.burst(4, [6] * tm.MINISLOTS)
            self.assertEqual(mapper.next_pass(1)[0], chosen)

    def test_cut_mask_counted(self):
        mapper = tm.Mapper(2)
        mapper.core_reset(sending=7)
        mapper.core_reset(sending=0)
        self.assertEqual(mapper.take_cut(), (1, 7))
        self.assertEqual(mapper.take_cut(), (0, 0))
        mapper = tm.Mapper(2, tm.MASK_FINISHES)
        mapper.core_reset(sending=7)
        self.assertEqual(mapper.take_cut(), (0, 0))

    def test_scan_resets_the_registers(self):
        for change, value in ((None, 0x00405020), (tm.SCAN_KEEPS_STATE, 0x00A5A5A5)):
            mapper = tm.Mapper(2, change)
            mapper.write(tm.LEVEL, 0x00A5A5A5)
            mapper.scan()
            self.assertEqual(mapper.read(tm.LEVEL), value)


def counted_shape(case, columns=((40,), (39, 41))):
    case.configure(enable=1, select=0x00070004)
    case.opener()
    for cells in ((),) + columns:
        case.burst(0, [60 if c in cells else 6 for c in range(tm.MINISLOTS)])
    case.depends(tm.COUNT_FLIP, 0, range(3, 4), symbol=2)


def no_shape(case):
    counted_shape(case, ((), ()))


class Dependence(unittest.TestCase):
    def check(self, build):
        case = cases.Case("dependence", 4)
        build(case)
        case.end()
        cases.check_dependence("dependence", build, 4, case, case.model.expected())

    def test_shape_depends_on_the_count(self):
        self.check(counted_shape)

    def test_missing_shape_is_reported(self):
        with self.assertRaises(AssertionError):
            self.check(no_shape)


if __name__ == "__main__":
    unittest.main()
