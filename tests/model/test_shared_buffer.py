import unittest
from pathlib import Path

from model import shared_buffer
from model.shared_buffer import (Mix, Partition, RegionBuffer, SharedBuffer, in_step, latency,
                                 mixes, round_order)

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

RATE_CASES = ["p_r2", "p_workload", "p_four_r0", "p_short", "p_one_r16", "p_one_r2", "p_one_r0",
              "p_burst_r4", "p_burst_r6", "p_parked_r16", "p_parked_r2"]


def present():
    return RegionBuffer(region_words=64, stage_words=5)


def chosen():
    return SharedBuffer(block_words=4, flop_blocks=4, fresh_block=True)


def run(name, buffer, extra_latency=0):
    part = Partition(mixes()[name], buffer, extra_latency=extra_latency)
    rate = part.run()
    return part, rate


def case_mix(name):
    folder = CASES / name
    words = [int(line, 16) for line in (folder / "cfg.hex").read_text().splitlines()[1:]]
    lines = (folder / "dl.hex").read_text().splitlines()[1:]
    order = [((int(line, 16) >> 36) & 3, ((int(line, 16) >> 32) & 15).bit_length()) for line in lines]
    return Mix(name, [(word & 0xFF, (word >> 8) & 0x1F) for word in words], order)


def hold_mix(name):
    if name == "p_block_stage":
        return case_mix(name)
    if name == "p_hold":
        return Mix(name, [(255, 0), (255, 16), (255, 2), (255, 2)], round_order([255 * 8, 255 * 8, 0, 0]))
    if name == "p_consecutive":
        return Mix(name, [(49, 0)] + [(255, 2)] * 3, round_order([49 * 40, 0, 0, 0]))
    return Mix(name, [(200, 0), (20, 16), (101, 8), (6, 2)], round_order([0, 0, 0, 600]))


def beats_with_output_held(name, buffer):
    part = Partition(hold_mix(name), buffer, hold_output=True)
    part.run(patience=3000)
    return part.beats_taken()


class BeatOrderTest(unittest.TestCase):
    def test_orders_match_the_case_files(self):
        for name, mix in mixes().items():
            folder = CASES / name
            if not folder.exists():
                continue
            lines = (folder / "dl.hex").read_text().splitlines()[1:]
            order = [((int(line, 16) >> 36) & 3, ((int(line, 16) >> 32) & 15).bit_length()) for line in lines]
            self.assertEqual(order, mix.beats, name)


class CalibrationTest(unittest.TestCase):
    """The present buffer, set up as the frozen RTL, against the partition bench."""

    def test_latency_at_bm_pe_25(self):
        self.assertEqual([latency(r) for r in (0, 2, 16)], [6, 9, 30])

    def test_runs_after_a_codeword_end(self):
        self.assertEqual(run("p_burst16_r2", present())[1], 829)
        self.assertEqual(run("p_burst8_r6", present())[1], 997)

    def test_rate_cases_at_full_rate(self):
        for name in RATE_CASES:
            self.assertEqual(run(name, present())[1], 1000, name)

    def test_staging_margin(self):
        # margins with five staging words a path
        for name, margin in (("p_one_r16", 10), ("p_one_r2", 15), ("p_parked_r16", 10)):
            self.assertEqual(run(name, present(), margin)[1], 1000, name)
            self.assertLess(run(name, present(), margin + 1)[1], 1000, name)

    def test_beats_taken_with_output_held(self):
        self.assertEqual(beats_with_output_held("p_hold", present()), 164)
        self.assertEqual(beats_with_output_held("p_consecutive", present()), 90)
        self.assertEqual(beats_with_output_held("p_slots", present()), 37)


class SharedBufferTest(unittest.TestCase):
    def assert_full_rate(self, buffer_of, names):
        for name in names:
            part, rate = run(name, buffer_of())
            self.assertFalse(part.stalled, f"{name} stalled")
            self.assertEqual(rate, 1000, name)

    def test_every_mix_at_full_rate(self):
        self.assert_full_rate(chosen, mixes())

    def test_peak_occupancy(self):
        part, _ = run("p_burst16_r2", chosen())
        self.assertEqual(part.buffer.peak_words, 258)
        peaks = [run(name, chosen())[0].buffer.peak_blocks for name in mixes()]
        self.assertEqual(max(peaks), 67)

    def test_latency_margin(self):
        # p_four_r0 is the tightest bench mix
        self.assertEqual(run("p_four_r0", chosen(), 24)[1], 1000)
        self.assertLess(run("p_four_r0", chosen(), 25)[1], 1000)
        for name in ("p_burst16_r2", "p_burst8_r6", "p_parked_r16", "p_one_r16"):
            self.assertEqual(run(name, chosen(), 24)[1], 1000, name)

    def test_least_margin(self):
        # 241 data bytes take 16 blocks as at R = 0, and their first block frees later
        for length, check_bytes, margin in ((255, 14, 13), (254, 13, 15), (253, 12, 16)):
            mix = in_step(length, check_bytes)
            self.assertEqual(Partition(mix, chosen(), margin).run(), 1000, mix.name)
            self.assertLess(Partition(mix, chosen(), margin + 1).run(), 1000, mix.name)

    def test_beats_taken_with_output_held(self):
        self.assertEqual(beats_with_output_held("p_hold", chosen()), 305)
        self.assertEqual(beats_with_output_held("p_consecutive", chosen()), 139)
        self.assertEqual(beats_with_output_held("p_slots", chosen()), 37)
        self.assertEqual(beats_with_output_held("p_block_stage", chosen()), 308)

    def test_small_pool_is_caught(self):
        # without the flop blocks the pool is too small for four paths in step
        with self.assertRaises(AssertionError):
            self.assert_full_rate(lambda: SharedBuffer(block_words=4, flop_blocks=0), ["p_r2"])

    def test_blocks_across_codeword_ends_deadlock(self):
        # 63 words a codeword at R = 4, so a path's open codeword can span 17 blocks
        for flop_blocks in (0, 2, 3):
            part, rate = run("p_burst_r4", SharedBuffer(4, flop_blocks, fresh_block=False))
            self.assertTrue(part.stalled, flop_blocks)
            self.assertEqual(part.buffer.blocks_used, part.buffer.blocks)
            self.assertEqual(len(part.buffer.decoded), 0)

    def test_fresh_blocks_never_stall_on_a_small_pool(self):
        part, rate = run("p_burst_r4", SharedBuffer(4, 0, fresh_block=True))
        self.assertFalse(part.stalled)
        self.assertGreater(rate, 900)


class FoldedArrayTest(unittest.TestCase):
    def setUp(self):
        self.saved = shared_buffer.BM_PE

    def tearDown(self):
        shared_buffer.BM_PE = self.saved

    def test_pool_below_bm_pe_25(self):
        for bm_pe, rate_r14 in ((13, 998), (9, 985)):
            shared_buffer.BM_PE = bm_pe
            self.assertEqual(Partition(in_step(255, 14), chosen()).run(), rate_r14, bm_pe)
            for name in ("p_one_r16", "p_workload", "p_parked_r16"):
                self.assertEqual(run(name, chosen())[1], 1000, (bm_pe, name))
        self.assertEqual(run("p_parked_r16", chosen())[0].buffer.peak_blocks, 67)

    def test_regions_below_bm_pe_25(self):
        # the bench figures of the BM_PE choice, measured on the regions
        for bm_pe, rates in ((13, (977, 978)), (9, (920, 926, 955))):
            shared_buffer.BM_PE = bm_pe
            for name, rate in zip(("p_one_r16", "p_parked_r16", "p_workload"), rates):
                self.assertEqual(run(name, present())[1], rate, (bm_pe, name))


if __name__ == "__main__":
    unittest.main()
