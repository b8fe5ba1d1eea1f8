# ============================================================================
# test_model.py  Unit checks of the reference model
# ============================================================================

import random
import unittest
from fractions import Fraction

from model import tamega_model as tm
from model import window_schedule as ws

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def diagonal_stat(diagonal, cross):
    stat = [0] * tm.TERMS
    for i in range(tm.TAPS):
        stat[tm.TERM_INDEX[(i, i)]] = diagonal
    for i, value in enumerate(cross):
        stat[tm.AUTO_TERMS + i] = value
    return stat


def frame_planes(frame, value):
    return ([[value(r, c) for c in range(frame.columns)] for r in range(frame.rows)],
            [[value(r, c) for c in range(frame.columns)] for r in range(frame.rows)])


def picture_beats(word, deblocked, original, junk=0):
    frames = tm.picture_frames(tm.decode_config(word))
    beats = []
    for index, frame in enumerate(frames):
        for row in range(frame.rows):
            for column in range(frame.beats_per_row):
                lanes = range(4 * column, 4 * column + 4)
                d = [deblocked(index, row, c) if c < frame.columns else junk for c in lanes]
                o = [original(index, row, c) if c < frame.columns else junk for c in lanes]
                beats.append(tm.make_beat(d, o, tm.expected_tag(frames, index, row, column)))
    return beats


def noisy_beats(word, seed, junk=0):
    rng = random.Random(seed)
    table = {}

    def sample(kind):
        def value(index, row, column):
            key = (kind, index, row, column)
            if key not in table:
                table[key] = rng.randrange(200, 800)
            return table[key]
        return value

    return picture_beats(word, sample("d"), sample("o"), junk)


def float_solve(A, b):
    size = len(b)
    m = [[float(A[i][j]) for j in range(size)] + [float(b[i])] for i in range(size)]
    for i in range(size):
        for r in range(i + 1, size):
            factor = m[r][i] / m[i][i]
            for c in range(i, size + 1):
                m[r][c] -= factor * m[i][c]
    x = [0.0] * size
    for i in range(size - 1, -1, -1):
        x[i] = (m[i][size] - sum(m[i][k] * x[k] for k in range(i + 1, size))) / m[i][i]
    return x


SMALL = tm.encode_config(8, 8, 4, 2, 7, 7)

# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------


class SolverTest(unittest.TestCase):

    def test_clip_then_derive(self):
        fit = tm.solve(diagonal_stat(1 << 20, [1 << 21, 1 << 19] + [0] * 7))
        self.assertFalse(fit.singular)
        self.assertEqual([tm.round_coefficient(c) for c in fit.c][:2], [128, 32])
        self.assertEqual(fit.q, [63, 32, 0, 0, 0, 0, 0, 0, 64 - 2 * (63 + 32)])

    def test_identity_for_flat(self):
        frame = tm.Frame(0, 0, 0, 64, 64, 8)
        for level, shift in ((1023, 3), (0, 0)):
            deblocked, original = frame_planes(frame, lambda r, c: level)
            stats = tm.frame_statistics(frame, deblocked, original)
            fit = tm.solve(stats.terms)
            self.assertTrue(fit.singular)
            self.assertEqual(fit.s, shift)
            self.assertEqual(fit.q, list(tm.IDENTITY))
            self.assertEqual(fit.dD, 0)

    def test_coefficient_rounding(self):
        cases = {512: 1, -512: -1, 511: 0, -511: 0, 1535: 1, 1536: 2, -1536: -2, 0: 0}
        for c, q in cases.items():
            self.assertEqual(tm.round_coefficient(c), q, c)

    def test_sat32(self):
        self.assertEqual(tm.sat32(1 << 40), (1 << 31) - 1)
        self.assertEqual(tm.sat32(-(1 << 40)), -(1 << 31))
        self.assertEqual(tm.sat32(-5), -5)

    def test_matches_float_solution(self):
        rng = random.Random(7)
        frame = tm.Frame(0, 0, 0, 64, 64, 8)
        deblocked, original = frame_planes(frame, lambda r, c: rng.randrange(300, 700))
        for r in range(frame.rows):
            for c in range(frame.columns):
                original[r][c] = (deblocked[r][c] * 3 + original[r][c]) // 4
        fit = tm.solve(tm.frame_statistics(frame, deblocked, original).terms)
        self.assertFalse(fit.singular)
        expected = float_solve(fit.A, fit.b)
        for i in range(tm.TAPS):
            self.assertAlmostEqual(fit.c[i] / 65536.0, expected[i], delta=2e-3)

    def test_distortion_is_error_change(self):
        rng = random.Random(11)
        frame = tm.Frame(0, 0, 0, 8, 8, 8)
        deblocked, original = frame_planes(frame, lambda r, c: rng.randrange(0, 64))
        fit = tm.solve(tm.frame_statistics(frame, deblocked, original).terms)
        self.assertFalse(fit.singular)
        self.assertEqual(fit.s, 0)
        change = Fraction(0)
        for centre in tm.frame_centres(frame, deblocked, original):
            filtered = Fraction(sum(q * t for q, t in zip(fit.q, centre.t)), 64)
            change += (filtered - centre.orig) ** 2 - (centre.t[8] - centre.orig) ** 2
        self.assertEqual(fit.dD, (change * 16).__floor__())

    def test_singular_pivot_threshold(self):
        stat = diagonal_stat(1 << 20, [1 << 20] * 9)
        stat[tm.TERM_INDEX[(0, 1)]] = (1 << 20) - 4
        fit = tm.solve(stat)
        self.assertTrue(fit.singular)
        self.assertEqual(len(fit.D), 2)
        self.assertLessEqual(fit.D[1], 16)
        stat[tm.TERM_INDEX[(0, 1)]] = (1 << 20) - 64
        fit = tm.solve(stat)
        self.assertFalse(fit.singular)
        self.assertGreater(fit.D[1], 16)

# ----------------------------------------------------------------------------
# Merging and rate
# ----------------------------------------------------------------------------


class DecisionTest(unittest.TestCase):

    def test_merge_tie_goes_to_lower_regions(self):
        luma = tm.luma_decision([[0] * tm.TERMS for _ in range(tm.CLASSES)], 0, 1)
        self.assertEqual([step.left for step in luma.merge_steps], [(0, k) for k in range(15)])
        self.assertEqual([step.right for step in luma.merge_steps], [(k, k) for k in range(1, 16)])

    def test_filter_count_tie_goes_to_smaller(self):
        luma = tm.luma_decision([[0] * tm.TERMS for _ in range(tm.CLASSES)], 0, 1)
        self.assertEqual(set(luma.j_values.values()), {0})
        self.assertEqual(luma.filter_count, 1)
        self.assertFalse(luma.on)

    def test_region_map(self):
        def regions(width, height):
            config = tm.decode_config(tm.encode_config(width, height, 0, 0, 7, 7))
            return [frame.stat_class for frame in tm.picture_frames(config) if frame.comp == 0]
        self.assertEqual(regions(64, 64), [8])
        self.assertEqual(regions(256, 64), [13, 12, 9, 8])
        self.assertEqual(regions(192, 192), [0, 1, 4, 15, 2, 3, 14, 11, 10])
        self.assertEqual(sorted(set(regions(3840, 8))), [8, 9, 12, 13])

    def test_esao_offset_rounding(self):
        cases = [(2, 3, 2), (2, -3, -2), (2, 1, 1), (2, -1, -1), (3, 1, 0), (3, -1, 0),
                 (4, 6, 2), (4, -6, -2), (4, 5, 1), (1, 100, 7), (1, -100, -7), (0, 9, 0), (5, 0, 0)]
        for n, e, offset in cases:
            self.assertEqual(tm.esao_offset(n, e), offset, (n, e))

    def test_esao_band_tie_goes_to_smaller(self):
        empty = [0] * (tm.ESAO_CLASSES * tm.BANDS)
        decision = tm.esao_decision(0, empty, empty, 0, 1)
        self.assertEqual(set(decision.j_values.values()), {0})
        self.assertEqual(decision.band_count, 1)
        self.assertFalse(decision.on)

    def test_esao_cost(self):
        count = [0] * (tm.ESAO_CLASSES * tm.BANDS)
        error = [0] * (tm.ESAO_CLASSES * tm.BANDS)
        count[tm.esao_entry_index(16, 3)] = 10
        error[tm.esao_entry_index(16, 3)] = 31
        decision = tm.esao_decision(0, count, error, 1, 1)
        self.assertEqual(decision.offsets[16][16][3], 3)
        self.assertEqual(decision.j_values[16], 10 * 9 - 2 * 3 * 31 + 5 + (17 * 16 - 1) + 3)
        self.assertEqual(decision.j_values[1], 10 * 9 - 2 * 3 * 31 + 5 + 16 + 3)
        self.assertEqual(decision.band_count, 1)
        self.assertTrue(decision.on)

# ----------------------------------------------------------------------------
# Beats, configuration and words
# ----------------------------------------------------------------------------


class StreamTest(unittest.TestCase):

    def test_beat_layout(self):
        beat = tm.make_beat([1, 2, 3, 4], [5, 6, 7, 8], tm.make_tag(1, 0, 3, 5, 2))
        self.assertEqual(beat >> 80, 0b10_0000101_00011_0_1)
        self.assertEqual(beat & 0x3FF, 1)
        self.assertEqual((beat >> 30) & 0x3FF, 4)
        self.assertEqual((beat >> 40) & 0x3FF, 5)
        self.assertEqual((beat >> 70) & 0x3FF, 8)

    def test_config_limits(self):
        config = tm.decode_config(tm.encode_config(4095, 4095, 1, 2, 5, 3, reserved=3))
        self.assertEqual((config.width, config.height), (3840, 2160))
        config = tm.decode_config(tm.encode_config(7, 0, 1, 2, 5, 3))
        self.assertEqual((config.width, config.height), (8, 8))
        config = tm.decode_config(tm.encode_config(71, 133, 1, 2, 5, 3))
        self.assertEqual((config.width, config.height, config.alf_enable, config.esao_enable), (64, 128, 5, 3))

    def test_valid_message(self):
        model = tm.TamegaModel()
        model.run(noisy_beats(SMALL, 1), [SMALL])
        words = model.words
        self.assertEqual(words[0] >> 60, tm.WORD_HEADER)
        self.assertEqual((words[0] >> 42) & 3, 2)
        self.assertEqual(words[-1], tm.WORD_TRAILER << 60 | len(words))
        types = [word >> 60 for word in words]
        self.assertEqual(types.count(tm.WORD_ALF), 3)
        self.assertEqual(types.count(tm.WORD_ESAO), 3)

    def test_ignored_lanes(self):
        first = tm.TamegaModel()
        first.run(noisy_beats(SMALL, 2, junk=0), [SMALL])
        second = tm.TamegaModel()
        second.run(noisy_beats(SMALL, 2, junk=1023), [SMALL])
        self.assertEqual(first.words, second.words)

    def test_discard_after_reset(self):
        beats = noisy_beats(SMALL, 3)
        model = tm.TamegaModel()
        model.run(beats[5:9] + beats, [SMALL])
        self.assertEqual(model.tag_errors, 0)
        self.assertEqual(len(model.results), 1)
        self.assertTrue(model.results[0].valid)
        self.assertEqual(model.results[0].first_beat, 4)

    def test_stray_beat_between_pictures(self):
        beats = noisy_beats(SMALL, 4)
        model = tm.TamegaModel()
        model.run(beats + beats[1:3] + beats, [SMALL, SMALL])
        self.assertEqual(model.tag_errors, 1)
        self.assertEqual([result.valid for result in model.results], [True, True])
        self.assertEqual([result.number for result in model.results], [0, 1])

    def test_wrong_row_ends_picture(self):
        beats = noisy_beats(SMALL, 5)
        broken = list(beats)
        broken[9] ^= 1 << 87
        model = tm.TamegaModel()
        model.run(broken + beats, [SMALL, SMALL])
        self.assertEqual(model.tag_errors, 1)
        self.assertFalse(model.results[0].valid)
        config = tm.decode_config(SMALL)
        self.assertEqual(model.results[0].words, [tm.header_word(0, config, False, True), tm.trailer_word(0, 2)])
        self.assertTrue(model.results[1].valid)
        self.assertEqual(model.results[1].first_beat, len(beats))

    def test_start_beat_out_of_place(self):
        beats = noisy_beats(SMALL, 6)
        model = tm.TamegaModel()
        model.run(beats[:40] + beats, [SMALL, SMALL])
        self.assertEqual(model.tag_errors, 1)
        self.assertEqual([result.valid for result in model.results], [False, True])
        self.assertEqual(model.results[1].number, 1)
        self.assertEqual(model.results[1].first_beat, 40)
        reference = tm.TamegaModel()
        reference.run(beats, [SMALL])
        self.assertEqual(model.results[1].words[1:-1], reference.results[0].words[1:-1])

    def test_malformed_start_beat_is_no_start(self):
        beats = noisy_beats(SMALL, 8)
        malformed = beats[0] | (1 << 87)
        model = tm.TamegaModel()
        model.run(beats + [malformed] + beats[1:4] + beats, [SMALL, SMALL])
        self.assertEqual(model.tag_errors, 1)
        self.assertEqual([result.valid for result in model.results], [True, True])
        self.assertEqual(model.results[1].number, 1)
        self.assertEqual(model.results[1].first_beat, len(beats) + 4)

    def test_tag_error_count_saturates(self):
        beats = noisy_beats(SMALL, 7)
        stream = [beats[0], beats[2]] * 300
        model = tm.TamegaModel()
        model.run(stream, [SMALL] * 300)
        self.assertEqual(model.tag_errors, 255)
        self.assertEqual(len(model.results), 300)


# ----------------------------------------------------------------------------
# Window schedule
# ----------------------------------------------------------------------------


class WindowScheduleTest(unittest.TestCase):

    def check_full_ctus(self, lanes):
        for width, height in ((192, 128), (192, 144)):
            model, bubbles, figure = ws.run(width, height, lanes)
            self.assertEqual(model.collisions, 0)
            self.assertLessEqual(model.max_rows, ws.ROW_SLOTS)
            self.assertLessEqual(model.max_orig, ws.ORIG_SLOTS)
            self.assertEqual(figure, 54000.0 / lanes, (width, height))
            self.assertEqual(bubbles, 0, (width, height))

    def test_full_ctus_at_18_lanes(self):
        self.check_full_ctus(18)

    def test_full_ctus_at_27_lanes(self):
        self.check_full_ctus(27)

    def test_edge_ctus_finish(self):
        for lanes in ws.LANE_COUNTS:
            for width, height in ((200, 136), (8, 8)):
                model, bubbles, figure = ws.run(width, height, lanes)
                self.assertEqual(model.collisions, 0)
                self.assertEqual(len(model.pops), sum(f[1] * f[2] for f in ws.picture_frames(width, height)))


if __name__ == "__main__":
    unittest.main()
