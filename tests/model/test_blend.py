import unittest

import spe_model as m

# Frames to converge from the largest possible difference (65,535) with the increment rounded away from zero
BOUND = {16: 139, 4: 477}


def frames_to_converge(difference, alpha):
    difference = abs(difference)
    frames = 0
    while difference:
        difference -= (difference * alpha + 255) >> 8
        frames += 1
    return frames


class IlluminantStep(unittest.TestCase):
    """A scene lit by tungsten switches to 6,500 K daylight and stays there."""

    @classmethod
    def setUpClass(cls):
        basis_set = m.welirang()
        cls.basis_set = basis_set

        def tile(weights):
            return [sum(w * basis_set.basis[k][b] for k, w in enumerate(weights)) * 64 // 65535 // 4
                    for b in range(m.BANDS)]

        scenes = [
            (tile([4, 0, 0, 0, 0, 0, 0, 0]), tile([0, 0, 4, 0, 0, 0, 0, 0])),
            (tile([3, 0, 0, 0, 0, 1, 0, 0]), tile([0, 1, 3, 0, 0, 0, 0, 0])),
            (tile([2, 0, 0, 0, 0, 0, 0, 2]), tile([0, 0, 2, 0, 0, 0, 2, 0])),
        ]
        cls.pairs = []
        for before, after in scenes:
            formed = []
            for sums in (before, after):
                weights = m.solve_tile(sums, basis_set.basis, basis_set.g_matrix, basis_set.g_exponent,
                                       m.DEFAULT_ITERATIONS, basis_set.step, basis_set.beta)
                formed.append((weights, m.form_matrix(weights, basis_set.matrices, None, False, 0, 0)))
            cls.pairs.append(formed)

    def run_blend(self, alpha, frames, round_away):
        results = []
        for (_, start), (weights, target) in self.pairs:
            current = start
            history = [current]
            for _ in range(frames):
                current = m.form_matrix(weights, self.basis_set.matrices, current, True, alpha, 0, round_away)
                history.append(current)
            results.append((target, history))
        return results

    def test_round_away_converges_exactly(self):
        for alpha in (16, 4):
            for target, history in self.run_blend(alpha, BOUND[alpha], True):
                arrival = next(n for n, matrix in enumerate(history) if matrix == target)
                largest = max(abs(t - s) for t, s in zip(target, history[0]))
                self.assertGreater(largest, 1000)
                self.assertEqual(arrival, frames_to_converge(largest, alpha))
                self.assertLessEqual(arrival, BOUND[alpha])
                self.assertTrue(all(matrix == target for matrix in history[arrival:]))

    def test_round_to_nearest_stalls(self):
        for alpha in (16, 4):
            for target, history in self.run_blend(alpha, 2 * BOUND[alpha], False):
                final = [t - v for t, v in zip(target, history[-1])]
                self.assertNotEqual(history[-1], target)
                self.assertEqual(history[-1], history[-2])
                self.assertLessEqual(max(abs(d) for d in final), 128 // alpha)

    def test_bound(self):
        self.assertEqual(frames_to_converge(65535, 16), BOUND[16])
        self.assertEqual(frames_to_converge(65535, 4), BOUND[4])


if __name__ == "__main__":
    unittest.main()
