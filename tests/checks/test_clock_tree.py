import unittest

from tests.checks.fixtures import ROOT, check_line, make_db, run, scratch

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

SDC = """create_clock -name core_clk -period 8.47 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_input_delay 1.0 -clock core_clk [get_ports {d rst_n}]
set_output_delay 1.0 -clock core_clk [get_ports q]
"""


def netlist(late_chain):
    """Four flops and the buffer SRAM on one root buffer, the last flop behind late_chain buffers."""
    lines = [
        "module fec_part (clk, rst_n, d, q);",
        "  input clk, rst_n, d;",
        "  output q;",
        "  wire root, q0, q1, q2;",
        "  sg13g2_buf_8 u_root (.A(clk), .X(root));",
    ]
    late = "root"
    for index in range(late_chain):
        lines.append(f"  wire late{index};")
        lines.append(f"  sg13g2_buf_1 u_late{index} (.A({late}), .X(late{index}));")
        late = f"late{index}"
    lines += [
        "  sg13g2_dfrbp_1 r0 (.CLK(root), .RESET_B(rst_n), .D(d), .Q(q0));",
        "  sg13g2_dfrbp_1 r1 (.CLK(root), .RESET_B(rst_n), .D(q0), .Q(q1));",
        "  sg13g2_dfrbp_1 r2 (.CLK(root), .RESET_B(rst_n), .D(q1), .Q(q2));",
        f"  sg13g2_dfrbp_1 r3 (.CLK({late}), .RESET_B(rst_n), .D(q2), .Q(q));",
        f"  {SRAM} u_mem (.A_CLK(root), .B_CLK(root));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


class ClockTreeTest(unittest.TestCase):

    def run_check(self, name, late_chain, schedule_rows, sdc_extra=""):
        folder = scratch(f"clock_tree_{name}")
        odb = make_db(folder, netlist(late_chain), "fec_part", macros=[SRAM], die_um=1000)
        (folder / "func.sdc").write_text(SDC + sdc_extra)
        (folder / "schedule.csv").write_text("pin,planned_offset_ns,reason\n" + schedule_rows)
        env = {
            "CHECK_LEVEL": "fec_part",
            "CHECK_ODB": str(odb),
            "CHECK_SDC": str(folder / "func.sdc"),
            "CHECK_SCHEDULE": str(folder / "schedule.csv"),
        }
        code, output = run(["openroad", "-no_splash", "-exit", str(ROOT / "checks" / "clock_tree.tcl")],
                           env=env)
        return code, output

    def test_balanced_tree_passes(self):
        code, output = self.run_check("good", 0, "")
        self.assertEqual(code, 0, output)
        self.assertIn("CHECK clock_tree PASS", check_line(output, "clock_tree"), output)

    def test_late_flop_fails_skew(self):
        code, output = self.run_check("skew", 12, "")
        self.assertNotEqual(code, 0, output)
        self.assertIn("CHECK clock_tree FAIL", check_line(output, "clock_tree"), output)
        self.assertRegex(output, r"ITEM slow partition_skew_ns \S+ 0.6 FAIL")

    def test_unrealized_offset_fails(self):
        rows = "u_part0/u_mem/A_CLK,-1.2,SRAM input hold\n"
        code, output = self.run_check("offset", 0, rows)
        self.assertNotEqual(code, 0, output)
        self.assertRegex(output, r"SCHEDULE slow u_mem/A_CLK planned -1.200 realized \S+ FAIL")

    def test_missing_scheduled_pin_fails(self):
        rows = "u_part0/u_nothing/A_CLK,-1.2,SRAM input hold\n"
        code, output = self.run_check("missing", 0, rows)
        self.assertNotEqual(code, 0, output)
        self.assertIn("is not in the database", check_line(output, "clock_tree"), output)

    def test_clock_slew_over_sdc_limit_fails(self):
        limit = "set_max_transition 0.001 -clock_path [get_clocks core_clk]\n"
        code, output = self.run_check("slew", 0, "", limit)
        self.assertNotEqual(code, 0, output)
        self.assertRegex(output, r"ITEM slow clock_slew_ns \S+ 0.001 FAIL")


if __name__ == "__main__":
    unittest.main()
