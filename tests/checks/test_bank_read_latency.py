import unittest

from tests.checks.fixtures import ROOT, check_line, run, scratch

SCRIPT = str(ROOT / "checks" / "bank_read_latency.sh")


class BankReadLatencyTest(unittest.TestCase):

    def test_one_stage_too_many_fails(self):
        # Taking the FIFO's output as the partition input stands for a pipeline one stage longer.
        folder = scratch("bank_read_late")
        code, output = run(["bash", SCRIPT], env={
            "CHECK_OUT": str(folder),
            "PART_INPUT_VALID": "dut.u_part0.u_dl_fifo.beat_valid",
        })
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL bank_read_cycles=6", check_line(output, "bank_read_latency"), output)

    def test_missing_top_fails(self):
        folder = scratch("bank_read_missing")
        code, output = run(["bash", SCRIPT], env={"RTL_DIR": str(folder)})
        self.assertNotEqual(code, 0, output)
        self.assertIn("not run", check_line(output, "bank_read_latency"), output)


if __name__ == "__main__":
    unittest.main()
