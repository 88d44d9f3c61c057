import unittest

from tests.checks.fixtures import ROOT, check_line, run, scratch

SCRIPT = str(ROOT / "checks" / "flat_timing.tcl")

PART = """module fec_part (core_clk, dl_valid, cw_valid);
  input core_clk, dl_valid;
  output cw_valid;
  wire held;
  sg13g2_dfrbpq_1 u_in (.CLK(core_clk), .D(dl_valid), .RESET_B(1'b1), .Q(held));
  sg13g2_dfrbpq_1 u_out (.CLK(core_clk), .D(held), .RESET_B(1'b1), .Q(cw_valid));
endmodule
"""

SDC = """create_clock -name core_clk -period 8.47 [get_ports core_clk]
set_input_delay 1.0 -clock core_clk [get_ports in_valid]
set_output_delay 1.0 -clock core_clk [get_ports out_valid]
"""


def top(slow_buffers):
    """Two partitions between top flops; the feed of u_part0 passes slow_buffers small buffers."""
    lines = [
        "module fec_top (core_clk, in_valid, out_valid);",
        "  input core_clk, in_valid;",
        "  output out_valid;",
        "  wire sent, feed, back0, back1, merged;",
        "  sg13g2_dfrbpq_1 u_send (.CLK(core_clk), .D(in_valid), .RESET_B(1'b1), .Q(sent));",
    ]
    previous = "sent"
    for index in range(slow_buffers):
        lines.append(f"  wire slow{index};")
        lines.append(f"  sg13g2_buf_1 u_slow{index} (.A({previous}), .X(slow{index}));")
        previous = f"slow{index}"
    lines += [
        f"  assign feed = {previous};",
        "  fec_part u_part0 (.core_clk(core_clk), .dl_valid(feed), .cw_valid(back0));",
        "  fec_part u_part1 (.core_clk(core_clk), .dl_valid(sent), .cw_valid(back1));",
        "  sg13g2_xor2_1 u_merge (.A(back0), .B(back1), .X(merged));",
        "  sg13g2_dfrbpq_1 u_take (.CLK(core_clk), .D(merged), .RESET_B(1'b1), .Q(out_valid));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


class FlatTimingTest(unittest.TestCase):

    def check(self, name, slow_buffers, env_extra=None):
        folder = scratch(f"flat_{name}")
        (folder / "fec_part.v").write_text(PART)
        (folder / "fec_top.v").write_text(top(slow_buffers))
        (folder / "top.sdc").write_text(SDC)
        env = {
            "CHECK_TOP_NETLIST": str(folder / "fec_top.v"),
            "CHECK_PART_NETLIST": str(folder / "fec_part.v"),
            "CHECK_SDC_FUNC": str(folder / "top.sdc"),
            "CHECK_SDC_SHIFT": str(folder / "top.sdc"),
            "CHECK_PARTITIONS": "u_part0 u_part1",
            "CHECK_NO_SPEF": "1",
        }
        env.update(env_extra or {})
        return run(["sta", "-no_splash", "-exit", SCRIPT], env=env)

    def test_short_boundary_paths_pass(self):
        code, output = self.check("good", 0)
        self.assertEqual(code, 0, output)
        line = check_line(output, "flat_timing")
        self.assertIn("PASS", line, output)
        self.assertIn("no parasitics", line, output)

    def test_long_feed_fails(self):
        code, output = self.check("slow", 150)
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL", check_line(output, "flat_timing"), output)
        self.assertRegex(output, r"BOUNDARY func slow u_part0 input setup -\d")

    def test_missing_parasitics_fail(self):
        code, output = self.check("nospef", 0, {"CHECK_NO_SPEF": "0",
                                                "CHECK_TOP_SPEF_DIR": "/nonexistent"})
        self.assertNotEqual(code, 0, output)
        self.assertIn("missing /nonexistent/slow.spef", check_line(output, "flat_timing"), output)


if __name__ == "__main__":
    unittest.main()
