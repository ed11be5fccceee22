import unittest

import spe_model as m


class Interpolation(unittest.TestCase):
    def test_reciprocals(self):
        self.assertEqual(m.reciprocal(8), 65536)
        self.assertEqual(m.reciprocal(9), 58254)
        self.assertEqual(m.reciprocal(320), 1638)
        self.assertEqual(m.reciprocal(1024), 512)
        for size in range(8, 1025):
            recip = m.reciprocal(size)
            self.assertLess(recip, 1 << 17)
            self.assertLessEqual(size * recip, 1 << 19)
            self.assertGreater(size * (recip + 1), 1 << 19)

    def test_weight_range_and_error(self):
        # The floored reciprocal costs up to three LSB against the exact fraction d / 2TW at the largest tiles
        for size in range(8, 1025):
            recip = m.reciprocal(size)
            for d in range(0, 2 * size, 1 if size < 64 else 7):
                weight = (d * recip) >> 10
                exact = d * 1024 / (2 * size)
                self.assertTrue(0 <= weight <= 1023)
                self.assertTrue(exact - 3 < weight <= exact)

    def test_odd_tile_centre_is_exact(self):
        size = 9
        for i in range(12):
            self.assertEqual(m.axis_weight(i * size + 4, size, m.reciprocal(size), 12)[::2], (i, 0))

    def test_even_tile_centre_is_symmetric(self):
        size = 8
        recip = m.reciprocal(size)
        for i in range(1, 12):
            left = m.axis_weight(i * size + 3, size, recip, 12)
            right = m.axis_weight(i * size + 4, size, recip, 12)
            self.assertEqual(left, (i - 1, i, 960))
            self.assertEqual(right, (i, min(i + 1, 11), 64 if i < 11 else 0))

    def test_edges_clamp(self):
        for size in (8, 12, 320):
            recip = m.reciprocal(size)
            for x in range(0, size // 2):
                self.assertEqual(m.axis_weight(x, size, recip, 12), (0, 1, 0))
            for x in (12 * size - size // 2, 12 * size - 1, 12 * size, 12 * size + 37):
                self.assertEqual(m.axis_weight(x, size, recip, 12), (11, 11, 0))
            for y in (9 * size - 1, 9 * size + 5):
                self.assertEqual(m.axis_weight(y, size, recip, 9), (8, 8, 0))

    def test_weights_rise_across_a_span(self):
        size = 12
        recip = m.reciprocal(size)
        previous = (0, -1)
        for x in range(size // 2, 11 * size + size // 2):
            i0, _, weight = m.axis_weight(x, size, recip, 12)
            self.assertGreater((i0, weight), previous)
            previous = (i0, weight)

    def test_flat_bank_gives_flat_coefficients(self):
        matrix = [((i * 977) % 9000) - 4500 for i in range(48)]
        bank = [matrix] * m.TILES
        for tile_w, tile_h in ((8, 8), (9, 10), (12, 8)):
            for y in (0, tile_h, 5 * tile_h + 3, 9 * tile_h - 1):
                line = m.LineCoefficients(bank, y, tile_w, tile_h)
                for x in range(0, 12 * tile_w, 5):
                    self.assertEqual(line.at(x), matrix)

    def test_blend_between_two_tiles(self):
        left = [0] * 48
        right = [4096] * 48
        bank = [left if t % 12 < 6 else right for t in range(m.TILES)]
        line = m.LineCoefficients(bank, 0, 8, 8)
        self.assertEqual(line.at(5 * 8 + 3), left)
        self.assertEqual(line.at(5 * 8 + 4)[0], 256)
        self.assertEqual(line.at(6 * 8 + 3)[0], 3840)
        self.assertEqual(line.at(6 * 8 + 4), right)

    def test_no_bank_gives_zero(self):
        self.assertEqual(m.LineCoefficients(None, 3, 8, 8).at(17), [0] * 48)


class Projection(unittest.TestCase):
    def coefficients(self, band, value, channel=0):
        coefficients = [0] * 48
        coefficients[channel * 16 + band] = value
        return coefficients

    def test_unity_on_one_band(self):
        bands = [0] * 16
        bands[7] = 4095
        self.assertEqual(m.project(bands, self.coefficients(7, 4096)), [65520, 0, 0])

    def test_negative_gives_zero(self):
        bands = [4095] * 16
        self.assertEqual(m.project(bands, self.coefficients(3, -1, 1)), [0, 0, 0])
        self.assertEqual(m.project(bands, [-32768] * 48), [0, 0, 0])

    def test_large_clamps(self):
        self.assertEqual(m.project([4095] * 16, [32767] * 48), [65535] * 3)

    def test_rounding(self):
        bands = [0] * 16
        bands[0] = 1
        self.assertEqual(m.project(bands, self.coefficients(0, 127)), [0, 0, 0])
        self.assertEqual(m.project(bands, self.coefficients(0, 128)), [1, 0, 0])
        self.assertEqual(m.project(bands, self.coefficients(0, -128)), [0, 0, 0])


class Former(unittest.TestCase):
    def setUp(self):
        self.basis_set = m.welirang()

    def test_one_hot_gives_stored_matrix(self):
        for k in range(8):
            weights = [65536 if i == k else 0 for i in range(8)]
            self.assertEqual(m.form_matrix(weights, self.basis_set.matrices, None, False, 16, 0),
                             self.basis_set.matrices[k])

    def test_dark_tile(self):
        previous = [5] * 48
        matrices = self.basis_set.matrices
        self.assertEqual(m.form_matrix([0] * 8, matrices, previous, True, 16, 4), previous)
        self.assertEqual(m.form_matrix([0] * 8, matrices, None, False, 16, 4), matrices[4])

    def test_increment_rounds_away_from_zero(self):
        weights = [65536] + [0] * 7
        target = self.basis_set.matrices[0]
        for offset in (1, -1, 300, -300):
            previous = [v - offset for v in target]
            result = m.form_matrix(weights, self.basis_set.matrices, previous, True, 16, 0)
            expected = -((-offset * 16 + 255) >> 8) if offset < 0 else (offset * 16 + 255) >> 8
            self.assertEqual([r - p for r, p in zip(result, previous)], [expected] * 48)
        previous = [v - 1 for v in target]
        self.assertEqual(m.form_matrix(weights, self.basis_set.matrices, previous, True, 0, 0), previous)
        self.assertEqual(m.form_matrix(weights, self.basis_set.matrices, previous, True, 256, 0), target)

    def test_shares_sum_below_one(self):
        weights = [3, 5, 7, 11, 13, 17, 19, 23]
        total = sum(weights)
        shares = [(w << 16) // total for w in weights]
        self.assertLessEqual(sum(shares), 65536)
        self.assertGreater(sum(shares), 65536 - 8)


class Solver(unittest.TestCase):
    def setUp(self):
        self.basis_set = m.welirang()

    def test_gram_scaling(self):
        basis_set = self.basis_set
        diagonal = [basis_set.g_matrix[k][k] for k in range(8)]
        self.assertLess(max(diagonal), 1 << 16)
        self.assertGreaterEqual(max(diagonal), 1 << 15)
        raw = sum(v * v for v in basis_set.basis[1])
        self.assertEqual(diagonal[1], raw >> basis_set.g_exponent)
        for k in range(8):
            for l in range(8):
                self.assertEqual(basis_set.g_matrix[k][l], basis_set.g_matrix[l][k])

    def test_mantissas(self):
        self.assertEqual(m.mantissas([65535, 3]), [65535, 3])
        self.assertEqual(m.mantissas([65536, 3]), [32768, 1])
        self.assertEqual(m.mantissas([0] * 16), [0] * 16)

    def test_batch_matches_reference(self):
        basis_set = self.basis_set
        sums = [[(t * 7919 + b * 104729) % 262144 for b in range(16)] for t in range(12)]
        sums.append([0] * 16)
        batch = m.solve_tiles_batch(sums, basis_set.basis, basis_set.g_matrix, basis_set.g_exponent,
                                    40, basis_set.step, basis_set.beta)
        for row, tile in zip(batch, sums):
            self.assertEqual([int(v) for v in row], m.solve_tile(tile, basis_set.basis, basis_set.g_matrix,
                                                                 basis_set.g_exponent, 40, basis_set.step,
                                                                 basis_set.beta))

    def test_weights_stay_in_range(self):
        # A large STEP makes the iteration diverge, which must saturate and never go negative
        basis_set = self.basis_set
        sums = [[4095 * 64] * 16]
        weights = m.solve_tile(sums[0], basis_set.basis, basis_set.g_matrix, basis_set.g_exponent,
                               50, 65535, 65535)
        self.assertTrue(all(0 <= w < 1 << 23 for w in weights))


if __name__ == "__main__":
    unittest.main()
