import random
import unittest

from model import gf


class FieldTest(unittest.TestCase):
    def test_alpha_is_primitive(self):
        powers = {gf.alpha(i) for i in range(255)}
        self.assertEqual(len(powers), 255)
        self.assertNotIn(0, powers)
        self.assertEqual(gf.alpha(255), 1)
        self.assertEqual(gf.alpha(8), 0x1D)

    def test_multiply_matches_carryless_product(self):
        def slow(a, b):
            product = 0
            for bit in range(8):
                if b >> bit & 1:
                    product ^= a << bit
            for bit in range(14, 7, -1):
                if product >> bit & 1:
                    product ^= gf.POLY << (bit - 8)
            return product

        for a in range(256):
            for b in range(0, 256, 7):
                self.assertEqual(gf.mul(a, b), slow(a, b))

    def test_field_laws(self):
        rng = random.Random(1)
        for _ in range(2000):
            a, b, c = (rng.randrange(256) for _ in range(3))
            self.assertEqual(gf.mul(a, b), gf.mul(b, a))
            self.assertEqual(gf.mul(gf.mul(a, b), c), gf.mul(a, gf.mul(b, c)))
            self.assertEqual(gf.mul(a, b ^ c), gf.mul(a, b) ^ gf.mul(a, c))

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf.mul(a, gf.inv(a)), 1)
        self.assertEqual(gf.inv(0), 0)

    def test_polynomials(self):
        poly = [3, 0, 1]
        for x in (0, 1, 2, 0x53):
            self.assertEqual(gf.poly_eval(poly, x), 3 ^ gf.mul(x, x))
        self.assertEqual(gf.poly_mul([1, 1], [1, 1]), [1, 0, 1])
        self.assertEqual(gf.poly_degree([1, 2, 0, 0]), 1)


if __name__ == "__main__":
    unittest.main()
