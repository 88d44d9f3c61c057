import shutil
import unittest

from tests.checks.fixtures import ROOT, check_line, run, scratch

SCRIPT = str(ROOT / "checks" / "burst_rate.sh")


class BurstRateTest(unittest.TestCase):

    def test_missing_rtl_fails(self):
        folder = scratch("burst_rate_missing")
        code, output = run(["bash", SCRIPT], env={"RTL_DIR": str(folder), "CHECK_OUT": str(folder / "out")})
        self.assertNotEqual(code, 0, output)
        line = check_line(output, "burst_rate")
        self.assertIn("FAIL", line, output)
        self.assertIn("gf_mul.sv does not exist, not run", line, output)

    def test_broken_rtl_fails(self):
        # Verilator stops while parsing, so no simulation runs.
        folder = scratch("burst_rate_broken")
        shutil.copytree(ROOT / "rtl", folder / "rtl")
        top = folder / "rtl" / "fec_part.sv"
        top.write_text(top.read_text().replace("endmodule", ""))
        code, output = run(["bash", SCRIPT], env={"RTL_DIR": str(folder / "rtl"), "CHECK_OUT": str(folder / "out")})
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL the bench did not compile, not run", check_line(output, "burst_rate"), output)


if __name__ == "__main__":
    unittest.main()
