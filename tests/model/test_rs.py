import random
import unittest

from model import gf, rs


def decode_by_ribm(codeword, check_bytes):
    """Second decoder built the way the partition does it: riBM, Omega_h, odd part."""
    n = len(codeword)
    if check_bytes == 0:
        return list(codeword), 0
    syndrome = rs.syndromes(codeword, check_bytes)
    if not any(syndrome):
        return list(codeword[:n - check_bytes]), 0
    lam, omega_high, length = rs.ribm(syndrome)
    degree = gf.poly_degree(lam)
    if degree > check_bytes // 2:
        return list(codeword[:n - check_bytes]), 0x80
    corrected = list(codeword)
    roots = 0
    for position in range(n):
        y = gf.alpha(-position)
        if gf.poly_eval(lam, y):
            continue
        roots += 1
        if position >= check_bytes:
            scale = gf.mul(gf.alpha(-position * check_bytes), gf.poly_eval(omega_high, y))
            corrected[n - 1 - position] ^= gf.mul(scale, gf.inv(rs.odd_part(lam, y)))
    failed = length > check_bytes // 2 or degree != length or roots != length
    return corrected[:n - check_bytes], roots | (0x80 if failed else 0)


def corrupt(rng, codeword, count, positions=None):
    received = list(codeword)
    for position in rng.sample(positions or range(len(codeword)), count):
        received[position] ^= rng.randrange(1, 256)
    return received


class EncoderTest(unittest.TestCase):
    def test_generator(self):
        self.assertEqual(rs.generator(2), [2, 3, 1])
        for check_bytes in range(0, 17, 2):
            poly = rs.generator(check_bytes)
            self.assertEqual(len(poly), check_bytes + 1)
            for power in range(check_bytes):
                self.assertEqual(gf.poly_eval(poly, gf.alpha(power)), 0)

    def test_codewords_have_zero_syndromes(self):
        rng = random.Random(2)
        for check_bytes in range(0, 17, 2):
            for length in (check_bytes + 4, 100, 255):
                data = [rng.randrange(256) for _ in range(length - check_bytes)]
                codeword = rs.encode(data, check_bytes)
                self.assertEqual(codeword[:len(data)], data)
                self.assertFalse(any(rs.syndromes(codeword, check_bytes)))

    def test_first_byte_is_highest_power(self):
        codeword = rs.encode([1] + [0] * 9, 4)
        value = 0
        for position, byte in enumerate(reversed(codeword)):
            value ^= gf.mul(byte, gf.alpha(3 * position))
        self.assertEqual(value, rs.syndromes(codeword, 4)[3])


class DecoderTest(unittest.TestCase):
    def test_up_to_t_errors_are_corrected(self):
        rng = random.Random(3)
        for check_bytes in range(2, 17, 2):
            for length in (check_bytes + 4, 64, 255):
                for errors in range(check_bytes // 2 + 1):
                    data = [rng.randrange(256) for _ in range(length - check_bytes)]
                    received = corrupt(rng, rs.encode(data, check_bytes), errors)
                    self.assertEqual(rs.decode(received, check_bytes), (data, errors))

    def test_check_byte_errors_are_counted_not_output(self):
        rng = random.Random(4)
        data = [rng.randrange(256) for _ in range(239)]
        received = corrupt(rng, rs.encode(data, 16), 8, positions=range(239, 255))
        self.assertEqual(rs.decode(received, 16), (data, 8))

    def test_no_check_bytes(self):
        data = [5, 6, 7, 8, 9]
        self.assertEqual(rs.decode(data, 0), (data, 0))

    def test_massey_and_ribm_agree(self):
        rng = random.Random(5)
        for _ in range(3000):
            check_bytes = rng.choice(range(2, 17, 2))
            syndrome = [rng.randrange(256) if rng.random() < 0.8 else 0 for _ in range(check_bytes)]
            if not any(syndrome):
                continue
            lam, length = rs.berlekamp_massey(syndrome)
            scaled, _, ribm_length = rs.ribm(syndrome)
            self.assertEqual(gf.poly_degree(scaled), len(lam) - 1)
            self.assertEqual(ribm_length, length)
            if len(lam) <= 9:
                padded = lam + [0] * (len(scaled) - len(lam))
                self.assertEqual([gf.mul(c, scaled[0]) for c in padded], scaled)

    def test_failure_rules_match_second_decoder(self):
        """Beyond t errors every outcome, miscorrection included, is pinned bit for bit."""
        rng = random.Random(6)
        kinds = set()
        for trial in range(600):
            check_bytes = rng.choice((2, 4, 8, 16))
            length = rng.choice((check_bytes + 4, 40, 255))
            t = check_bytes // 2
            errors = min(length, rng.randint(t + 1, t + 5))
            data = [rng.randrange(256) for _ in range(length - check_bytes)]
            received = corrupt(rng, rs.encode(data, check_bytes), errors)
            result = rs.decode(received, check_bytes)
            self.assertEqual(result, decode_by_ribm(received, check_bytes))
            output, status = result
            if status == 0x80:
                kinds.add("no correction")
                self.assertEqual(output, received[:len(data)])
            elif status & 0x80:
                kinds.add("applied but failed")
            else:
                kinds.add("miscorrected")
                self.assertEqual(status & 0xF, gf.poly_degree(rs.berlekamp_massey(rs.syndromes(received, check_bytes))[0]))
        self.assertEqual(kinds, {"no correction", "applied but failed", "miscorrected"})

    def test_partial_roots_still_correct(self):
        rng = random.Random(7)
        for _ in range(3000):
            data = [rng.randrange(256) for _ in range(36)]
            received = corrupt(rng, rs.encode(data, 4), 3)
            output, status = rs.decode(received, 4)
            if status & 0x80 and status & 0xF:
                lam, length = rs.berlekamp_massey(rs.syndromes(received, 4))
                self.assertLess(status & 0xF, length)
                self.assertNotEqual(output, received[:36])
                return
        self.fail("no codeword with roots found and status uncorrectable")

    def test_constant_lambda_with_nonzero_syndrome(self):
        # S = (a, 0, ..., 0) gives L = 1 but Lambda = 1, which has no roots at all
        pattern = [1]
        for power in range(1, 16):
            pattern = gf.poly_mul(pattern, [gf.alpha(power), 1])
        received = ([0] * (255 - len(pattern)) + pattern[::-1])
        syndrome = rs.syndromes(received, 16)
        self.assertNotEqual(syndrome[0], 0)
        self.assertFalse(any(syndrome[1:]))
        self.assertEqual(rs.berlekamp_massey(syndrome), ([1], 1))
        self.assertEqual(rs.decode(received, 16), (received[:239], 0x80))
        self.assertEqual(decode_by_ribm(received, 16), (received[:239], 0x80))

    def test_degree_below_length_fails_with_its_roots_applied(self):
        """Lambda with all deg roots found but deg < L is flagged, its corrections kept."""
        rng = random.Random(8)
        found = 0
        for _ in range(20000):
            data = [rng.randrange(256) for _ in range(36)]
            received = corrupt(rng, rs.encode(data, 4), rng.randint(3, 6))
            syndrome = rs.syndromes(received, 4)
            lam, length = rs.berlekamp_massey(syndrome)
            degree = len(lam) - 1
            if not 0 < degree < length:
                continue
            output, status = rs.decode(received, 4)
            self.assertTrue(status & 0x80)
            self.assertEqual((output, status), decode_by_ribm(received, 4))
            if status & 0xF == degree and output != received[:36]:
                found += 1
        self.assertGreater(found, 0)


if __name__ == "__main__":
    unittest.main()
