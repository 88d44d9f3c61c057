import random
import unittest

from model import rs
from model.block import (PATH_BASE, PATH_CFG, PATH_CTRL, PATH_STAT, RCFG_ARM, RCFG_CFG, FecTop,
                         path_cfg, rcfg_cfg, run)
from model.interleaver import transmit
from model.partition import Partition, PathDecoder, cw_cfg


def codewords(rng, length, check_bytes, count, errors=0):
    line, data = [], []
    for _ in range(count):
        message = [rng.randrange(256) for _ in range(length - check_bytes)]
        codeword = rs.encode(message, check_bytes)
        for position in rng.sample(range(length), errors):
            codeword[position] ^= rng.randrange(1, 256)
        line.extend(codeword)
        data.extend(message)
    return line, data


def beat_bytes(beats):
    return [(data >> (8 * lane)) & 0xFF for data, _, _ in beats for lane in range(4)]


def words(line):
    return [sum(byte << (8 * lane) for lane, byte in enumerate(line[i:i + 4])) for i in range(0, len(line), 4)]


class PartitionTest(unittest.TestCase):
    def test_beats_pack_across_codewords(self):
        rng = random.Random(21)
        line, data = codewords(rng, 11, 2, 3, errors=1)
        partition = Partition([cw_cfg(11, 2), 0, 0, 0])
        for byte in line:
            partition.push_beat(0, 1, byte)
        beats = partition.beats(0)
        self.assertEqual(len(beats), 6)
        self.assertEqual(beat_bytes(beats), data[:24])
        self.assertEqual([last for _, last, _ in beats], [0, 0, 0b0001, 0, 0b0010, 0])
        self.assertEqual([status for _, _, status in beats], [0, 0, 1, 0, 1, 0])

    def test_keep_selects_lowest_bytes(self):
        rng = random.Random(22)
        line, data = codewords(rng, 40, 8, 2)
        partition = Partition([0, cw_cfg(40, 8), 0, 0])
        offset = 0
        while offset < len(line):
            size = min(rng.randint(1, 4), len(line) - offset)
            chunk = line[offset:offset + size] + [rng.randrange(256)] * (4 - size)
            partition.push_beat(1, (1 << size) - 1, sum(b << (8 * i) for i, b in enumerate(chunk)))
            offset += size
        self.assertEqual(beat_bytes(partition.beats(1)), data[:64])
        with self.assertRaises(ValueError):
            partition.push_beat(1, 0b0101, 0)
        with self.assertRaises(ValueError):
            partition.push_beat(2, 0b1111, 0)

    def test_counters_saturate(self):
        rng = random.Random(23)
        decoder = PathDecoder(20, 4)
        decoder.codewords = decoder.errors = 0xFFFE
        line, _ = codewords(rng, 20, 4, 2, errors=2)
        for byte in line:
            decoder.push(byte)
        self.assertEqual((decoder.codewords, decoder.errors, decoder.failures), (0xFFFF, 0xFFFF, 0))

    def test_settings_are_checked(self):
        for length, check_bytes in ((7, 4), (256, 16), (40, 3), (40, 18)):
            with self.assertRaises(ValueError):
                PathDecoder(length, check_bytes)


class BlockTest(unittest.TestCase):
    def settings(self, tag, interleaving, depth, base, length, check_bytes):
        return [(1, 0, 8 * tag + PATH_CFG, path_cfg(interleaving, depth)),
                (1, 0, 8 * tag + PATH_BASE, base),
                (1, 1 + (tag >> 2), 8 * (tag & 3), cw_cfg(length, check_bytes)),
                (1, 0, 8 * tag + PATH_CTRL, 1)]

    def test_two_paths_with_a_depth_change(self):
        rng = random.Random(24)
        first, first_data = codewords(rng, 51, 8, 30, errors=3)
        second, second_data = codewords(rng, 34, 2, 40, errors=1)
        first_words = words(transmit(first, 17, [(5, 30), (3, None)], fill=lambda: rng.randrange(256)))
        second_words = words(transmit(second, 7, [(4, None)]))
        beats = [(5, word) for word in first_words[:40]]
        beats += [beat for pair in zip(first_words[40:], second_words) for beat in
                  ((5, pair[0]), (12, pair[1]))]
        beats += [(5, word) for word in first_words[40 + len(second_words):]]
        beats += [(12, word) for word in second_words[len(first_words) - 40:]]
        packets = self.settings(5, 17, 5, 100, 51, 8) + self.settings(12, 7, 4, 0, 34, 2)
        events = [(20, (1, 0, RCFG_CFG, rcfg_cfg(5, 3, 17))), (20, (1, 0, RCFG_ARM, 30))]
        block = run(packets, beats, events)
        self.assertEqual(beat_bytes(block.out_beats(5)), first_data[:len(first_data) // 4 * 4])
        self.assertEqual(beat_bytes(block.out_beats(12)), second_data[:len(second_data) // 4 * 4])
        self.assertEqual(block.ring(0, 2, 8 * 1 + 1), 30)
        self.assertEqual(block.ring(0, 2, 8 * 1 + 2), 90)
        self.assertEqual(block.ring(0, 4, 8 * 0 + 2), 40)
        self.assertEqual(len(block.switches), 1)
        self.assertEqual(block.ring(0, 0, 8 * 5 + PATH_STAT) & 0x30000, 0)

    def test_forbidden_settings(self):
        block = FecTop()
        for packet in self.settings(0, 17, 5, 0, 51, 8):
            block.ring(*packet)
        with self.assertRaises(ValueError):
            block.ring(1, 0, PATH_CFG, path_cfg(17, 3))

        block.ring(1, 0, 8 + PATH_CFG, path_cfg(17, 5))
        block.ring(1, 0, 8 + PATH_BASE, 49152 - 10)
        with self.assertRaises(ValueError):
            block.ring(1, 0, 8 + PATH_CTRL, 1)

        block.ring(1, 0, 16 + PATH_CFG, (3 << 24) | (5 << 8) | 17)
        with self.assertRaises(ValueError):
            block.ring(1, 0, 16 + PATH_CTRL, 1)

        for _ in range(30):
            block.beat(0, 0)
        block.ring(1, 0, RCFG_CFG, rcfg_cfg(0, 3, 17))
        with self.assertRaises(ValueError):
            block.ring(1, 0, RCFG_ARM, 5)

    def test_region_overlap_is_caught(self):
        packets = self.settings(0, 17, 5, 0, 51, 8) + self.settings(1, 17, 5, 20, 51, 8)
        beats = [(tag, 0x01020304) for _ in range(200) for tag in (0, 1)]
        with self.assertRaises(AssertionError):
            run(packets, beats)


if __name__ == "__main__":
    unittest.main()
