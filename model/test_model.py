# ------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# ------------------------------------------------------------------

import unittest

from nacrite_model import (SEED_TABLE, Config, Task, Block, bilinear, cost, footprint,
                           hypotheses, project, reciprocal, round_half_even, variance)


class SeedTable(unittest.TestCase):

    # 2^24 / 257 = 65280.996, so the floor gives 65280 at index 0
    def test_ends(self):
        self.assertEqual(SEED_TABLE[0], 65280)
        self.assertEqual(SEED_TABLE[127], 32832)
        self.assertEqual(len(SEED_TABLE), 128)

    def test_widths(self):
        for m in range(1 << 15, 1 << 16):
            r0 = SEED_TABLE[(m >> 8) & 127]
            t = m * r0
            self.assertLess(t, 1 << 32)
            f = ((1 << 32) - t) >> 15
            self.assertLess(f, 1 << 17)
            self.assertLess((r0 * f) >> 16, 1 << 17)


class Projection(unittest.TestCase):

    # Z = 3000, p = 11, m = 48000, i = 59, r0 = 44739, f = 65536, r1 = 44739
    # X = 1120, Xt = 17920, xs = floor(801722880 / 2^27) = 5
    # Y = -1990, Yt = -31840, ys = floor(-1424489760 / 2^27) = -11
    def test_by_hand(self):
        terms = (2, 0, 100, 0, 3, -50, 0, 0, 3000, 65536, -131072, 0)
        point = project(terms, 10, 20, 1000)
        self.assertEqual((point.x, point.y, point.z, point.p), (1120, -1990, 3000, 11))
        self.assertEqual(reciprocal(48000), 44739)
        self.assertEqual((point.xs, point.ys), (5, -11))
        spot = footprint(point, 0, 0)
        self.assertEqual((spot.c, spot.r, spot.fx, spot.fy), (0, -1, 5, 5))

    # Identity at Z = 2^16 lands one sixteenth short of the integer position
    def test_identity(self):
        terms = (65536, 0, 0, 0, 65536, 0, 0, 0, 65536, 0, 0, 0)
        point = project(terms, 5, 3, 0)
        self.assertEqual(reciprocal(32768), 65535)
        self.assertEqual((point.xs, point.ys), (79, 47))

    def test_outside(self):
        behind = (1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0)
        self.assertEqual(project(behind, 3, 3, 0).status, "behind")
        far = (1 << 22, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0)
        self.assertEqual(project(far, 1, 0, 0).status, "overflow")
        spot = footprint(project(far, 1, 0, 0), 0, 0)
        self.assertEqual((spot.fx, spot.fy, spot.outside), (0, 0, True))


class Sampling(unittest.TestCase):

    def test_ties(self):
        self.assertEqual(round_half_even(32, 6), 0)
        self.assertEqual(round_half_even(96, 6), 2)
        self.assertEqual(round_half_even(-32, 6), 0)
        self.assertEqual(round_half_even(-96, 6), -2)
        self.assertEqual(round_half_even(33, 6), 1)
        self.assertEqual(round_half_even(-33, 6), -1)

    def test_range(self):
        low = ((-128,) * 8,) * 4
        high = ((127,) * 8,) * 4
        self.assertEqual(bilinear(low, 7, 9), (-512,) * 8)
        self.assertEqual(bilinear(high, 0, 0), (508,) * 8)

    # fx = 8, fy = 4: weights 96, 96, 32, 32, so S = 992 is a tie that rounds to 16
    def test_weights(self):
        taps = tuple((value,) * 8 for value in (8, 2, 1, 0))
        self.assertEqual(bilinear(taps, 8, 4), (16,) * 8)


class Cost(unittest.TestCase):

    def test_variance_maximum(self):
        self.assertEqual(variance(-128, -512, 508), 2080800)
        self.assertEqual(variance(127, -512, -512), 2080800)
        self.assertEqual(variance(5, 20, 20), 0)

    def test_saturation(self):
        self.assertEqual(cost(2080800, 0), 65535)
        self.assertEqual(cost(65535, 0), 65535)
        self.assertEqual(cost(65536, 0), 65535)
        self.assertEqual(cost(2080800, 5), 65025)
        self.assertEqual(cost(2080800, 7), 16256)


class Hypotheses(unittest.TestCase):

    def setUp(self):
        terms = ((0,) * 12, (0,) * 12)
        self.config = Config(d1_base=65000, d1_step=100, d2_step=1000, d3_step=30000,
                             shift=(0, 0, 0), terms=terms)

    def test_clamp(self):
        self.assertEqual(hypotheses(self.config, 1, None)[5:7], [65500, 65535])
        self.assertEqual(hypotheses(self.config, 2, 3000)[:5], [0, 0, 0, 0, 0])
        self.assertEqual(hypotheses(self.config, 2, 3000)[5:9], [0, 1000, 2000, 3000])
        self.assertEqual(hypotheses(self.config, 3, 40000), [0, 0, 0, 10000, 40000,
                                                             65535, 65535, 65535])


class Registers(unittest.TestCase):

    def test_commit_order(self):
        terms = tuple(tuple(range(12)) for _ in range(2))
        first = Config(1, 2, 3, 4, (1, 2, 3), terms)
        block = Block()
        for address, data in first.register_writes():
            self.assertTrue(block.ahb_write(address, data))
        self.assertTrue(block.ahb_write(0x000, 1))
        self.assertEqual(block.core_config, first)

        task = Task(stage=2, tx=1, ty=1, sx=(0, 0), sy=(0, 0))
        self.assertTrue(block.offer_task(task.word()))
        self.assertTrue(block.ahb_write(0x014, 9))
        self.assertTrue(block.ahb_write(0x000, 1))
        self.assertFalse(block.ahb_write(0x014, 7))
        self.assertFalse(block.offer_task(task.word()))
        for tile in task.tiles_read():
            self.assertEqual(block.ahb_read(0x004) & 1, 1)
            for n in range(256 if tile < 3 else 64):
                block.fill_beat(tile, 0, n == (255 if tile < 3 else 63))
        self.assertEqual(block.completed[0].config, first)
        self.assertEqual(block.core_config.d2_step, 9)
        self.assertEqual(block.ahb_read(0x004), 0x100)

    def test_core_reset(self):
        terms = tuple(tuple(range(12)) for _ in range(2))
        config = Config(1, 2, 3, 4, (1, 2, 3), terms)
        block = Block()
        for address, data in config.register_writes():
            block.ahb_write(address, data)
        block.ahb_write(0x000, 1)
        for n in range(256):
            block.fill_beat(0, n, n == 255)
        self.assertFalse(block.fill_ready(0))
        block.core_reset()
        self.assertTrue(block.fill_ready(0))
        self.assertEqual(block.core_config, config)
        self.assertEqual(block.tiles.source[0][0][1], (1, 0, 0, 0, 0, 0, 0, 0))

    def test_term_read_back(self):
        block = Block()
        self.assertTrue(block.ahb_write(0x104, 0xFFFFF0))
        self.assertEqual(block.ahb_read(0x104), 0xFFFFFFF0)
        self.assertFalse(block.ahb_write(0x008, 1))
        self.assertFalse(block.ahb_write(0x00C, 1))
        self.assertEqual(block.ahb_read(0x008), 0x4E570100)


if __name__ == "__main__":
    unittest.main()
