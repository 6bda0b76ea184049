import unittest

import numpy as np

import saloum_model as m


def cycle(values):
    row = list(values) + [values[-1]] * (m.SAMPLES - len(values))
    return np.array([row], dtype=np.int64)


class EdgeFinder(unittest.TestCase):

    def test_pairs_and_limit(self):
        samples = cycle([0x10, 0x90, 0x10, 0x90, 0x10, 0x90, 0x10])
        kept = m.kept_crossings(samples, [1], 0x80)
        self.assertEqual([k for k, _, _ in kept[0]], [1, 2, 3, 4])
        self.assertEqual(kept[0][0], (1, 0x10 - 0x80, 0x90 - 0x80))

    def test_pair_zero_needs_valid_previous(self):
        samples = np.vstack([cycle([0x90] * 16), cycle([0x10] * 16), cycle([0x90] * 16)])
        kept = m.kept_crossings(samples, [1, 1, 0], 0x80)
        self.assertEqual([k for k, _, _ in kept[1]], [0])
        self.assertEqual(kept[2], [])
        kept = m.kept_crossings(samples, [0, 1, 1], 0x80)
        self.assertEqual(kept[1], [])
        self.assertEqual([k for k, _, _ in kept[2]], [0])

    def test_threshold_is_inclusive(self):
        samples = cycle([0x7F, 0x80, 0x80, 0x7F])
        kept = m.kept_crossings(samples, [1], 0x80)
        self.assertEqual([k for k, _, _ in kept[0]], [1, 3])

    def test_fraction(self):
        self.assertEqual(m.crossing_time(3, 10, -30), 3 * 64 + 16)
        self.assertEqual(m.crossing_time(1, 0, -5), 64)
        self.assertEqual(m.crossing_time(2, -1, 0), 2 * 64 + 63)
        self.assertEqual(m.crossing_time(0, -100, 28), 50)


class ErrorWord(unittest.TestCase):

    def test_single_edge(self):
        # tc = 64 * 5 + 32, times 0x4000, over 64, is 0x16000, low 16 bits 0x6000
        pairs = [(5, -16, 16)]
        self.assertEqual(m.error_word(pairs, 0x4000, 0), 0x60)
        # adding P[23:8] = 0x2000 wraps to -0x8000
        self.assertEqual(m.error_word(pairs, 0x4000, 0x200000), -128)

    def test_sum_floor_and_saturation(self):
        # psi = 0x180 - 1 twice, 766 / 256
        pairs = [(1, -1, 1), (1, -1, 1)]
        self.assertEqual(m.error_word(pairs, 0x0100, 0xFFFF00), 2)
        self.assertEqual(m.error_word(pairs, 0x0000, 0xFFFF00), -1)
        pairs = [(2, -1, 1)] * 4
        self.assertEqual(m.error_word(pairs, 0x4000, 0xDF0000), 127)
        self.assertEqual(m.error_word(pairs, 0x4000, 0xE00000), -128)


class Loop(unittest.TestCase):

    def test_latency(self):
        config = m.Config(kp_shift=8, ki_shift=4)
        samples = np.vstack([cycle([0x10] * 5 + [0xF0] * 11), cycle([0xF0] * 5 + [0x10] * 11)] * 6)
        errors, _, edges = m.lane_stream(samples, [1] * 12, config)
        # every cycle holds one crossing at tc = 64 * 5 + 32, pair 0 never crosses
        first = 0x60
        self.assertTrue(all(e == first for e in errors[:3]))
        # E(0) reaches F in cycle 6 and P in cycle 7, which cycle 3 uses
        phase = (-(first << 4) - (first << 8)) & m.MASK24
        self.assertEqual(errors[3], m.error_word([(5, 0x10 - 0x80, 0xF0 - 0x80)], 0x4000, phase))
        self.assertEqual(list(edges[:4]), [1, 2, 3, 4])

    def test_idle_phase_advances_by_frequency(self):
        config = m.Config(nominal_freq=0x100000)
        samples = np.vstack([np.zeros((10, 16), dtype=np.int64), cycle([0x10] * 5 + [0xF0] * 11)])
        errors, _, _ = m.lane_stream(samples, [0] * 10 + [1], config)
        # cycle 10 uses P(14) = 14 * 0x100000
        self.assertEqual(errors[10], m.error_word([(5, -0x70, 0x70)], 0x4000, 14 * 0x100000 & m.MASK24))

    def test_lock(self):
        samples = np.zeros((300, 16), dtype=np.int64)
        _, locks, _ = m.lane_stream(samples, [0] * 300, m.Config())
        self.assertEqual(locks[254], 0)
        self.assertEqual(locks[255], 1)


class Search(unittest.TestCase):

    def test_pairs_and_peaks(self):
        blocks = np.zeros((8, 1024), dtype=np.int64)
        blocks[0, 5] = 2
        blocks[1, 8] = 3
        blocks[2, 1020] = -4
        blocks[3, 1023] = 5
        sums, overflow = m.search(blocks)
        self.assertEqual(sums[0, 1, 3], 6)
        self.assertEqual(sums[0, 0, 0], 4)
        self.assertEqual(sums[1, 0, 3], 0)
        self.assertEqual(sums[2, 3, 3], -20)
        self.assertEqual(sum(abs(int(v)) for v in sums.flat), 4 + 9 + 16 + 25 + 6 + 20)
        peak_list = m.peaks(sums)
        self.assertEqual(peak_list[0 * 8 + 1], (6, 3))
        self.assertEqual(peak_list[1 * 8 + 0], (0, 0))
        self.assertEqual(peak_list[2 * 8 + 3], (0, 0))
        self.assertFalse(any(overflow))

    def test_saturation(self):
        blocks = np.zeros((8, 1024), dtype=np.int64)
        blocks[4, 0] = -128
        sums = np.zeros((8, 8, 32), dtype=object)
        sums[4, 4, 0] = m.SUM_MAX - 100
        sums[4, 5, 0] = m.SUM_MIN
        sums, overflow = m.search(blocks, sums)
        self.assertEqual(sums[4, 4, 0], m.SUM_MAX)
        self.assertEqual(sums[4, 5, 0], m.SUM_MIN)
        self.assertEqual(overflow, [False] * 4 + [True] + [False] * 3)

    def test_packets(self):
        self.assertEqual(m.header(m.OP_READ_COV, 5), 0x6500000000000000)
        sums = np.zeros((8, 8, 32), dtype=object)
        sums[2, 1, 4] = -3
        beats = m.cov_packet(2, sums)
        self.assertEqual(len(beats), 257)
        self.assertEqual(beats[1 + 32 + 4], 0xFFFFFFFFFFFFFFFD)
        beats = m.peaks_packet([(-3, 7)] + [(0, 0)] * 63, True)
        self.assertEqual(beats[0], 0x7000000000000001)
        self.assertEqual(beats[1], 0x0007FFFFFFFFFFFD)
        block = list(range(-4, 1020))
        self.assertEqual(m.block_packet(1, block)[1], 0x03020100FFFEFDFC)
        self.assertEqual(m.Config().word(), 0x00000040006C80)
        self.assertEqual(m.done_body(0x81, 0x02, True, 7), 0x81028000070000)


class ElasticBuffer(unittest.TestCase):

    def test_no_flag_without_drift(self):
        for theta in (0.1, 0.5, 0.9):
            self.assertEqual(m.elastic_buffer(theta, 0.0), (False, False))

    def test_margin(self):
        for theta in (0.05, 0.3, 0.55, 0.8):
            early = m.drift_margin(theta, -1)
            late = m.drift_margin(theta, 1)
            self.assertGreater(early, 1.0)
            self.assertGreater(late, 1.0)
            self.assertLess(early + late, 5.0)


if __name__ == "__main__":
    unittest.main()
