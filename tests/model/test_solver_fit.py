import itertools
import sys
import unittest

import numpy as np

import spe_model as m
from exact_nnls import nnls

# Limits on the fit at the default ITERATIONS
EXCESS_LIMIT = 0.01
SHARE_LIMIT = 0.02
SWEEP = (16, 32, 64, 128, 256, 512, 1023)


def bench_tiles(basis_set, seed):
    """Tile sums from pure, two-way and noisy mixtures of the set, with their kinds."""
    rng = np.random.default_rng(seed)
    spectra = np.array(basis_set.basis, dtype=float) * 4095 / 65535
    tiles = []
    kinds = []

    def add(mean, kind):
        pixels = int(rng.choice((64, 90, 1024, 76800)))
        tiles.append([int(v) for v in np.rint(np.clip(mean, 0, 4095) * pixels)])
        kinds.append(kind)

    for k in range(m.BASIS):
        for level in (0.2, 0.5, 0.9):
            add(spectra[k] * level, "pure")
    for _ in range(150):
        k, l = rng.choice(m.BASIS, 2, replace=False)
        share = rng.uniform(0.05, 0.95)
        add((share * spectra[k] + (1 - share) * spectra[l]) * rng.uniform(0.2, 0.9), "two-way")
    for _ in range(150):
        weights = rng.dirichlet(np.full(m.BASIS, 0.5))
        mean = (weights @ spectra) * rng.uniform(0.2, 0.9)
        add(mean * (1 + rng.normal(0, 0.03, m.BANDS)), "noisy")
    return tiles, kinds


class FitCheck:
    """Solver weights against the exact NNLS of the same mantissas."""

    def __init__(self, basis_set, seed):
        self.basis_set = basis_set
        self.tiles, self.kinds = bench_tiles(basis_set, seed)
        self.matrix = np.array(basis_set.basis, dtype=float).T
        self.mantissas = [np.array(m.mantissas(t), dtype=float) for t in self.tiles]
        self.exact = [nnls(self.matrix, v) for v in self.mantissas]

    def errors(self, iterations, step=None, beta=None):
        basis_set = self.basis_set
        step = basis_set.step if step is None else step
        beta = basis_set.beta if beta is None else beta
        weights = m.solve_tiles_batch(self.tiles, basis_set.basis, basis_set.g_matrix, basis_set.g_exponent,
                                      iterations, step, beta) / 65536.0
        excess = {}
        share = {}
        for w, exact, target, kind in zip(weights, self.exact, self.mantissas, self.kinds):
            norm = np.linalg.norm(target)
            value = (np.linalg.norm(self.matrix @ w - target) - np.linalg.norm(self.matrix @ exact - target)) / norm
            excess.setdefault(kind, []).append(value)
            if kind == "pure":
                share[kind] = max(share.get(kind, 0.0),
                                  np.abs(w / max(w.sum(), 1e-12) - exact / exact.sum()).max())
        return excess, share.get("pure", 0.0)

    def passes(self, iterations, step=None, beta=None):
        excess, share = self.errors(iterations, step, beta)
        worst = max(max(v) for v in excess.values())
        return worst <= EXCESS_LIMIT and share <= SHARE_LIMIT


def table(check):
    lines = ["{} kappa {:.0f} STEP {} BETA {}".format(check.basis_set.name, check.basis_set.condition,
                                                       check.basis_set.step, check.basis_set.beta),
             "  K     beta   excess max  excess mean  pure share err"]
    for iterations, beta in itertools.product(SWEEP, (check.basis_set.beta, 0)):
        excess, share = check.errors(iterations, beta=beta)
        values = [v for kind in excess.values() for v in kind]
        lines.append("  {:4d}  {:5d}  {:9.4f}    {:9.5f}    {:7.4f}".format(
            iterations, beta, max(values), float(np.mean(values)), share))
    return "\n".join(lines)


class ExactNnls(unittest.TestCase):
    def test_against_enumeration(self):
        rng = np.random.default_rng(5)
        for _ in range(20):
            a = rng.uniform(0, 1, (16, 8)) + rng.uniform(0, 1, 16)[:, None]
            b = rng.uniform(-0.5, 1.5, 16) @ np.eye(16) + a @ rng.uniform(-1, 1, 8)
            best = np.inf
            for mask in range(1, 256):
                chosen = [k for k in range(8) if mask >> k & 1]
                x = np.linalg.lstsq(a[:, chosen], b, rcond=None)[0]
                if (x >= 0).all():
                    best = min(best, np.linalg.norm(a[:, chosen] @ x - b))
            best = min(best, np.linalg.norm(b))
            x = nnls(a, b)
            self.assertTrue((x >= 0).all())
            self.assertAlmostEqual(np.linalg.norm(a @ x - b), best, places=7)


class SolverFit(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.welirang = FitCheck(m.welirang(), 2024)
        cls.kawi = FitCheck(m.kawi(), 2025)

    def test_default_iterations_meet_limits(self):
        self.assertTrue(self.welirang.passes(m.DEFAULT_ITERATIONS))
        self.assertTrue(self.kawi.passes(m.DEFAULT_ITERATIONS))

    def test_default_is_smallest_in_sweep(self):
        smaller = [k for k in SWEEP if k < m.DEFAULT_ITERATIONS]
        self.assertIn(m.DEFAULT_ITERATIONS, SWEEP)
        for iterations in smaller:
            self.assertFalse(self.welirang.passes(iterations), iterations)

    def test_sixteen_iterations_are_caught(self):
        self.assertFalse(self.welirang.passes(16))
        self.assertFalse(self.kawi.passes(16))

    def test_plain_gradient_is_caught(self):
        self.assertFalse(self.welirang.passes(m.DEFAULT_ITERATIONS, beta=0))
        self.assertFalse(self.welirang.passes(1023, beta=0))

    def test_pure_daylight_tile(self):
        # Pure 5,000 K daylight next to tungsten and 6,500 K daylight in the set
        basis_set = self.welirang.basis_set
        tile = [v * 64 * 4095 // 65535 for v in basis_set.basis[1]]

        def shares(iterations, beta):
            w = m.solve_tile(tile, basis_set.basis, basis_set.g_matrix, basis_set.g_exponent,
                             iterations, basis_set.step, beta)
            return [v / sum(w) for v in w]

        self.assertLess(shares(16, 0)[1], 0.6)
        self.assertGreater(shares(m.DEFAULT_ITERATIONS, basis_set.beta)[1], 1 - SHARE_LIMIT)

    def test_report(self):
        report = "\n".join((table(self.welirang), table(self.kawi)))
        sys.stderr.write("\n" + report + "\n")
        self.assertIn("WELIRANG", report)


if __name__ == "__main__":
    unittest.main()
