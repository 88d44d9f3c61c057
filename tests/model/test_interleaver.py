import random
import unittest
from math import gcd

from model.interleaver import (Deinterleaver, LayoutError, b_offset, deinterleave, inverse_depth,
                               layout_conflicts, location, region_size, row_count, transmit)


def pairs(rng, count, largest_depth=40):
    found = [(1, 1), (1, 7), (5, 1), (2, 3), (3, 2), (4, 3), (17, 5), (255, 2), (255, 4), (254, 5)]
    while len(found) < count:
        interleaving, depth = rng.randint(1, 255), rng.randint(1, largest_depth)
        if gcd(interleaving, depth) == 1:
            found.append((interleaving, depth))
    return found


def wrong_offset(interleaving, depth, row):
    return b_offset(interleaving, depth, row) + 1


class TransmitterTest(unittest.TestCase):
    def test_positions(self):
        rng = random.Random(11)
        for interleaving, depth in pairs(rng, 40):
            data = [rng.randrange(1, 256) for _ in range(3 * interleaving * depth)]
            line = transmit(data, interleaving, [(depth, None)], fill=lambda: 0, tail=lambda: 1)
            self.assertEqual(len(line) % 4, 0)
            for n, byte in enumerate(data):
                block, index = divmod(n, interleaving)
                self.assertEqual(line[block * interleaving + depth * index], byte)
            fills = sum(1 for q in range(len(line)) if q < depth * (inverse_depth(interleaving, depth) * q % interleaving))
            self.assertEqual(line.count(0), fills)

    def test_change_ends_old_line_exactly(self):
        data = list(range(1, 200))
        line = transmit(data, 5, [(3, 10), (2, None)])
        self.assertEqual(line[10 * 5 + 2 * 5 - 3], data[49])
        self.assertEqual(line[10 * 5 + 2 * 5 - 2], data[50])


class DeinterleaverTest(unittest.TestCase):
    def test_round_trip_and_occupancy(self):
        rng = random.Random(12)
        for interleaving, depth in pairs(rng, 60):
            data = [rng.randrange(256) for _ in range(2 * interleaving * depth + 50)]
            line = transmit(data, interleaving, [(depth, None)], fill=lambda: rng.randrange(256))
            output, path = deinterleave(line, interleaving, depth)
            self.assertEqual(output[:len(data)], data)
            self.assertEqual(path.peak_live, (interleaving - 1) * (depth - 1) // 2)
            self.assertEqual(path.peak_span, region_size(interleaving, depth))

    def test_depth_changes(self):
        rng = random.Random(13)
        plans = [(17, 5, [(3, 20)]), (17, 2, [(7, 9)]), (255, 4, [(2, 3), (8, 5)]),
                 (3, 2, [(1, 4), (5, 6)]), (97, 64, [(32, 2)]), (16, 1, [(9, 3)])]
        for _ in range(20):
            interleaving = rng.randint(2, 60)
            depths = [d for d in range(1, 12) if gcd(d, interleaving) == 1]
            plans.append((interleaving, rng.choice(depths),
                          [(rng.choice(depths), rng.randint(1, 30)) for _ in range(rng.randint(1, 3))]))
        for interleaving, depth, changes in plans:
            data = [rng.randrange(256) for _ in range(interleaving * 120)]
            segments = list(zip([depth] + [d for d, _ in changes], [k for _, k in changes] + [None]))
            line = transmit(data, interleaving, segments, fill=lambda: rng.randrange(256))
            output, path = deinterleave(line, interleaving, depth, changes)
            self.assertEqual(output[:len(data)], data, (interleaving, depth, changes))
            switch = 0
            for (new_depth, blocks), at in zip(changes, path.switches):
                switch += blocks * interleaving
                self.assertEqual(at, switch)
            depths = [depth] + [d for d, _ in changes]
            self.assertLessEqual(path.peak_span, max(region_size(interleaving, d) for d in depths))

    def test_change_outputs_nothing_for_new_start_up(self):
        data = list(range(256)) * 3
        line = transmit(data, 7, [(4, 10), (3, None)])
        path = Deinterleaver(7, 4)
        path.arm(3, 10)
        departures = [path.push(byte) is not None for byte in line]
        last_old = 10 * 7 + 3 * 7 - 4
        self.assertTrue(departures[last_old])
        self.assertEqual(departures[last_old + 1:last_old + 1 + 2 * 6], [False] * 12)
        self.assertTrue(departures[last_old + 1 + 12])

    def test_regions_of_two_paths_must_not_overlap(self):
        memory = {}
        first = Deinterleaver(17, 5, base=0, memory=memory, name=0)
        second = Deinterleaver(17, 5, base=30, memory=memory, name=1)
        with self.assertRaises(LayoutError):
            for _ in range(2000):
                first.push(1)
                second.push(2)


class LayoutTest(unittest.TestCase):
    def test_rows_and_slots(self):
        self.assertEqual(row_count(1), 0)
        self.assertEqual(row_count(2), 1)
        self.assertEqual(row_count(255), 127)
        self.assertEqual(region_size(97, 64), 3072)
        self.assertEqual(location(17, 5, 3, 7), 3 * 5 + 7 % 5)
        self.assertEqual(location(17, 5, 12, 7), 3 * 5 + (7 + b_offset(17, 5, 3)) % 5)

    def test_formula_holds_for_small_depths(self):
        failed = [(i, d) for i in range(1, 256) for d in range(1, 41)
                  if gcd(i, d) == 1 and layout_conflicts(i, d)]
        self.assertEqual(failed, [])

    def test_formula_holds_for_large_depths(self):
        rng = random.Random(14)
        for interleaving, depth in pairs(rng, 400, largest_depth=511):
            self.assertEqual(layout_conflicts(interleaving, depth), [], (interleaving, depth))

    def test_wrong_offset_is_caught(self):
        self.assertNotEqual(layout_conflicts(17, 5, wrong_offset), [])
        self.assertNotEqual(layout_conflicts(255, 2, wrong_offset), [])
        data = [0] * 2000
        line = transmit(data, 17, [(5, None)])
        with self.assertRaises(LayoutError):
            deinterleave(line, 17, 5, offset=wrong_offset)

    def test_fast_check_agrees_with_simulation(self):
        rng = random.Random(15)
        offsets = [b_offset, wrong_offset, lambda i, d, row: b_offset(i, d, row) - 1]
        for interleaving, depth in pairs(rng, 40, largest_depth=20):
            for offset in offsets:
                data = [rng.randrange(256) for _ in range(3 * interleaving * depth)]
                line = transmit(data, interleaving, [(depth, None)])
                try:
                    deinterleave(line, interleaving, depth, offset=offset)
                    simulated = True
                except LayoutError:
                    simulated = False
                self.assertEqual(simulated, not layout_conflicts(interleaving, depth, offset),
                                 (interleaving, depth))


if __name__ == "__main__":
    unittest.main()
