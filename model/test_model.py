#!/usr/bin/env python3
# Reference model unit tests

import random
import sys
import unittest

from dslash_model import (DIRECTIONS, Lattice, Operator, clover_matrix, hash_value, hop_term,
                          pack_spinor, round_shift, unpack_spinor)

# DeGrand-Rossi gamma matrices as (row, column, factor) with factor re, im
GAMMA = {
    0: ((0, 3, (0, 1)), (1, 2, (0, 1)), (2, 1, (0, -1)), (3, 0, (0, -1))),
    1: ((0, 3, (-1, 0)), (1, 2, (1, 0)), (2, 1, (1, 0)), (3, 0, (-1, 0))),
    2: ((0, 2, (0, 1)), (1, 3, (0, -1)), (2, 0, (0, -1)), (3, 1, (0, 1))),
    3: ((0, 2, (1, 0)), (1, 3, (1, 0)), (2, 0, (1, 0)), (3, 1, (1, 0))),
}


def times(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def random_value(generator):
    return generator.randint(-32768, 32767)


class Rounding(unittest.TestCase):
    def test_ties_go_to_even(self):
        half = 1 << 13
        cases = [(half, 0), (3 * half, 2), (5 * half, 2), (7 * half, 4),
                 (-half, 0), (-3 * half, -2), (-5 * half, -2), (-7 * half, -4)]
        for value, want in cases:
            self.assertEqual(round_shift(value, 14), want, value)

    def test_sticky_bits_break_ties(self):
        half = 1 << 13
        cases = [(half + 1, 1), (half - 1, 0), (-half - 1, -1), (-half + 1, 0),
                 (3 * half - 1, 1), (3 * half + 1, 2)]
        for value, want in cases:
            self.assertEqual(round_shift(value, 14), want, value)

    def test_scale_rounds_once(self):
        # Shifting by the scale before rounding would give 0 here
        self.assertEqual(round_shift((1 << 14) + 1, 15), 1)
        self.assertEqual(round_shift(1 << 14, 15), 0)
        self.assertEqual(round_shift((1 << 20) + 1, 21), 1)
        self.assertEqual(round_shift(3 << 20, 21), 2)
        self.assertEqual(round_shift((3 << 20) - 1, 21), 1)

    def test_saturation(self):
        cases = [(32767 << 14, 32767), ((32767 << 14) + (1 << 13), 32767), (1 << 29, 32767),
                 (-(1 << 29), -32768), (-(1 << 29) - (1 << 13), -32768),
                 (-(1 << 29) - (1 << 13) - 1, -32768), (1 << 38, 32767), (-(1 << 38), -32768)]
        for value, want in cases:
            self.assertEqual(round_shift(value, 14), want, value)


class Projection(unittest.TestCase):
    def test_hop_matches_gamma_matrices(self):
        generator = random.Random(5)
        for direction, (axis, forward) in enumerate(DIRECTIONS):
            for _ in range(20):
                spinor = [[(random_value(generator), random_value(generator)) for _ in range(3)]
                          for _ in range(4)]
                link = [[(random_value(generator), random_value(generator)) for _ in range(3)]
                        for _ in range(3)]
                weight = [[link[a][b] if forward else (link[b][a][0], -link[b][a][1])
                           for b in range(3)] for a in range(3)]

                # Apply (1 - gamma) forward or (1 + gamma) backward, then the link
                sign = -1 if forward else 1
                projected = [list(row) for row in spinor]
                for row, column, factor in GAMMA[axis]:
                    for c in range(3):
                        term = times(factor, spinor[column][c])
                        projected[row][c] = (projected[row][c][0] + sign * term[0],
                                             projected[row][c][1] + sign * term[1])
                want = []
                for s in range(4):
                    out = []
                    for a in range(3):
                        total = (0, 0)
                        for b in range(3):
                            product = times(weight[a][b], projected[s][b])
                            total = (total[0] + product[0], total[1] + product[1])
                        out.append(total)
                    want.append(out)
                self.assertEqual(hop_term(axis, forward, link, spinor), want, direction)

    def test_half_spinor_range(self):
        extreme = [[(-32768, -32768)] * 3 for _ in range(4)]
        identity = [[(16384, 0) if a == b else (0, 0) for b in range(3)] for a in range(3)]
        term = hop_term(3, False, identity, extreme)
        self.assertEqual(term[0][0], (-65536 * 16384, -65536 * 16384))


class Formats(unittest.TestCase):
    def test_spinor_words(self):
        spinor = [[(3 * s + c, -(3 * s + c) - 1) for c in range(3)] for s in range(4)]
        words = pack_spinor(spinor)
        self.assertEqual(words[0], 0xFFFE0001FFFF0000)
        self.assertEqual(unpack_spinor(words), spinor)

    def test_clover_unpack(self):
        values = list(range(1, 37))
        matrix = clover_matrix(values)
        self.assertEqual(matrix[0][0], (1, 0))
        self.assertEqual(matrix[1][1], (2, 0))
        self.assertEqual(matrix[5][5], (6, 0))
        self.assertEqual(matrix[0][1], (7, 8))
        self.assertEqual(matrix[1][0], (7, -8))
        self.assertEqual(matrix[4][5], (35, 36))
        for i in range(6):
            for j in range(6):
                self.assertEqual(matrix[i][j], (matrix[j][i][0], -matrix[j][i][1]))

    def test_hash(self):
        def reference(seed, site, field, index, shift):
            h = (seed * 2654435761 + site * 2246822519 + field * 3266489917
                 + index * 668265263) % 2 ** 32
            for multiplier, right in ((0x2C1B3C6D, 15), (0x297A2D39, 12), (None, 15)):
                h ^= h >> right
                if multiplier:
                    h = h * multiplier % 2 ** 32
            low = h % 65536
            return 0 if shift == 16 else (low - 65536 if low >= 32768 else low) >> shift

        for seed, site, field, index in ((0, 0, 0, 0), (1, 5, 6, 23), (99, 2047, 4, 35)):
            for shift in (0, 3, 15, 16):
                self.assertEqual(hash_value(seed, site, field, index, shift),
                                 reference(seed, site, field, index, shift))
        self.assertTrue(all(hash_value(7, site, 1, 0, 16) == 0 for site in range(64)))


class Geometry(unittest.TestCase):
    def test_orders_cover_each_site_once(self):
        lattice = Lattice(4, 2, 2, 6)
        odd = [lattice.odd_site(i) for i in range(lattice.half)]
        even = [lattice.even_site(m) for m in range(lattice.half)]
        self.assertEqual(len(set(odd)), lattice.half)
        self.assertEqual(len(set(even)), lattice.half)
        self.assertTrue(all(sum(site) % 2 == 1 for site in odd))
        self.assertTrue(all(sum(site) % 2 == 0 for site in even))
        self.assertEqual(odd[0][3], 5)
        self.assertEqual(odd[lattice.slice_half][3], 0)
        self.assertEqual([lattice.odd_index(site) for site in odd], list(range(lattice.half)))

    def test_boundary_signs(self):
        lattice = Lattice(4, 4, 4, 4)
        self.assertEqual(lattice.boundary_signs((3, 0, 2, 0), 0b1001), 0b01000001)
        self.assertEqual(lattice.boundary_signs((3, 0, 2, 0), 0b0110), 0b00001000)
        self.assertEqual(lattice.boundary_signs((1, 2, 0, 3), 0b1111), 0b10100000)


class WholeOperator(unittest.TestCase):
    def test_identity_gives_minus_63(self):
        lattice = Lattice(2, 2, 2, 2)
        link = [0] * 18
        clover = [0] * 36
        for a in range(3):
            link[2 * (4 * a)] = 16384
        for position in range(3):
            clover[2 * position] = clover[2 * position + 1] = 16384
        spinor = [(-1) ** index * (100 + index) for index in range(24)]
        data = [[link, link, link, link, clover, clover, spinor] for _ in range(lattice.volume)]
        for scale in (0, 1, 5):
            operator = Operator(lattice, 0, scale, data)
            parts = [part for row in operator.results[3] for value in row for part in value]
            want = [round_shift(-63 * u << 14, 14 + scale) for u in spinor]
            self.assertEqual(parts, want)



if __name__ == "__main__":
    result = unittest.main(argv=[sys.argv[0], "-v"], exit=False).result
    print("unit tests %s" % ("PASS" if result.wasSuccessful() else "FAIL"))
    sys.exit(0 if result.wasSuccessful() else 1)
