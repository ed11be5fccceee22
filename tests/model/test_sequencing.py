import unittest

import spe_model as m


def flat(x, y):
    return [1000 + 100 * b for b in range(16)]


def start(engine, mode, basis_set=0, fixed_index=0, iterations=4, alpha=16):
    for index, basis in enumerate(engine.sets):
        assert engine.write(m.REG_STEP[index], basis.step)
        assert engine.write(m.REG_BETA[index], basis.beta)
    assert engine.write(m.REG_GEOMETRY, 8 | (8 << 16))
    assert engine.write(m.REG_ITERATIONS, iterations)
    assert engine.write(m.REG_ALPHA, alpha)
    assert engine.write(m.REG_CTRL, 1 | (mode << 1) | (basis_set << 2) | (fixed_index << 4) | 0x100)


class Sequencing(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.sets = [m.welirang(), m.kawi()]

    def engine(self):
        engine = m.Engine(self.sets)
        engine.start_sequence(False, False)
        return engine

    def test_fixed_mode_order(self):
        engine = self.engine()
        start(engine, m.FIXED, fixed_index=6)
        shown = []
        for _ in range(3):
            outputs, pass_shown = engine.frame(flat)
            shown.append(pass_shown)
            engine.run_pass()
        self.assertEqual(shown, [None, 0, 1])
        self.assertEqual([p.start_frame for p in engine.passes], [0, 1, 2])
        self.assertEqual([p.blend for p in engine.passes], [False, True, True])
        self.assertEqual(engine.passes[0].matrices[50], self.sets[0].matrices[6])

    def test_outputs_zero_until_a_bank_is_active(self):
        engine = self.engine()
        start(engine, m.FIXED, fixed_index=0)
        outputs, _ = engine.frame(flat)
        self.assertTrue(all(pixel == [0, 0, 0] for pixel in outputs))
        engine.run_pass()
        outputs, _ = engine.frame(flat)
        expected = m.project(flat(0, 0), self.sets[0].matrices[0])
        self.assertEqual(outputs[0], expected)
        self.assertEqual(outputs[-1], expected)

    def test_adaptive_order_and_statistics(self):
        engine = self.engine()
        start(engine, m.ADAPTIVE)
        shown = []
        for _ in range(4):
            _, pass_shown = engine.frame(flat)
            shown.append(pass_shown)
            engine.run_pass()
        self.assertEqual(shown, [None, None, 0, 1])
        self.assertEqual([(p.start_frame, p.stats_frame) for p in engine.passes], [(1, 0), (2, 1), (3, 2)])
        self.assertEqual([p.blend for p in engine.passes], [False, True, True])
        self.assertEqual(engine.passes[0].sums[17], [64 * v for v in flat(0, 0)])

    def test_bad_frame_statistics_discarded(self):
        engine = self.engine()
        start(engine, m.ADAPTIVE)
        engine.frame(flat)
        engine.frame(flat, previous_good=False)
        self.assertEqual(engine.passes, [])
        engine.frame(flat)
        self.assertEqual(engine.passes[0].stats_frame, 1)

    def test_unfinished_pass_drops_statistics(self):
        engine = self.engine()
        start(engine, m.ADAPTIVE)
        for _ in range(4):
            engine.frame(flat)
        self.assertEqual(len(engine.passes), 1)
        self.assertEqual(engine.dropped, 2)
        self.assertTrue(engine.events >> m.EVENT_BITS["STATS_DROPPED"] & 1)

    def test_enable_rise_clears_blend(self):
        engine = self.engine()
        start(engine, m.FIXED, fixed_index=1)
        for _ in range(2):
            engine.frame(flat)
            engine.run_pass()
        self.assertTrue(engine.passes[-1].blend)
        self.assertTrue(engine.write(m.REG_CTRL, 0x0102 | 0x10))
        engine.frame(flat)
        self.assertIsNone(engine.running)
        self.assertTrue(engine.write(m.REG_CTRL, 0x0103 | 0x10))
        engine.frame(flat)
        engine.run_pass()
        self.assertFalse(engine.passes[-1].blend)

    def test_refused_writes(self):
        engine = self.engine()
        self.assertTrue(engine.write(m.REG_STEP[0], 5))
        self.assertFalse(engine.write(m.REG_GEOMETRY, 7 | (8 << 16)))
        self.assertFalse(engine.write(m.REG_GEOMETRY, 8 | (1025 << 16)))
        self.assertFalse(engine.write(m.REG_ITERATIONS, 0))
        self.assertFalse(engine.write(m.REG_ALPHA, 257))
        start(engine, m.ADAPTIVE)
        self.assertFalse(engine.write(m.REG_ALPHA, 3))
        engine.frame(flat)
        self.assertFalse(engine.write(m.REG_STEP[0], 5))
        self.assertTrue(engine.write(m.REG_STEP[1], 5))
        self.assertTrue(engine.write(m.REG_ALPHA, 3))


if __name__ == "__main__":
    unittest.main()
