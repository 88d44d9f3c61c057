import unittest

from tests.checks.fixtures import ROOT, check_line, make_db, run, scratch

SCRIPT = str(ROOT / "checks" / "hold_buffer_area.tcl")


def netlist(hold_buffers, flops):
    """A chain of flops with hold_buffers delay buffers in front of the first one."""
    lines = ["module fec_part (clk, d, q);", "  input clk, d;", "  output q;"]
    data = "d"
    for index in range(hold_buffers):
        lines.append(f"  wire h{index};")
        lines.append(f"  sg13g2_dlygate4sd3_1 hold{index + 1} (.A({data}), .X(h{index}));")
        data = f"h{index}"
    for index in range(flops):
        out = "q" if index == flops - 1 else f"f{index}"
        if out != "q":
            lines.append(f"  wire {out};")
        lines.append(f"  sg13g2_dfrbp_1 r{index} (.CLK(clk), .RESET_B(1'b1), .D({data}), .Q({out}));")
        data = out
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class HoldBufferAreaTest(unittest.TestCase):

    def run_check(self, name, hold_buffers, flops, pattern=""):
        folder = scratch(f"hold_{name}")
        odb = make_db(folder, netlist(hold_buffers, flops), "fec_part", die_um=400)
        return run(["openroad", "-no_splash", "-exit", SCRIPT],
                   env={"CHECK_ODB": str(odb), "CHECK_HOLD_PATTERN": pattern})

    def test_few_buffers_pass(self):
        code, output = self.run_check("good", 1, 40)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS fec_part", check_line(output, "hold_buffer_area"), output)

    def test_many_buffers_fail(self):
        code, output = self.run_check("bad", 12, 20)
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL fec_part", check_line(output, "hold_buffer_area"), output)

    def test_pattern_on_flops_fails(self):
        code, output = self.run_check("pattern", 1, 20, "r*")
        self.assertNotEqual(code, 0, output)
        self.assertIn("not buffers", check_line(output, "hold_buffer_area"), output)

    def test_missing_database_fails(self):
        code, output = run(["openroad", "-no_splash", "-exit", SCRIPT],
                           env={"CHECK_ODB": str(ROOT / "build" / "checks" / "no_such.odb")})
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL missing", check_line(output, "hold_buffer_area"), output)


if __name__ == "__main__":
    unittest.main()
