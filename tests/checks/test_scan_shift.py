import unittest

from tests.checks.fixtures import ROOT, check_line, run, scratch

SCRIPT = str(ROOT / "checks" / "scan_shift.sh")

PART_PORTS = """module fec_part (core_clk, ring_clk, core_rst_n, ring_rst_n, dl_valid, dl_data, dl_keep,
  dl_path, dl_credit, cw_valid, cw_ready, cw_data, cw_path, cw_last, cw_status, ring_in_valid,
  ring_in_write, ring_in_ack, ring_in_node, ring_in_addr, ring_in_data, ring_out_valid,
  ring_out_write, ring_out_ack, ring_out_node, ring_out_addr, ring_out_data, scan_en, test_mode,
  scan_in, scan_out);
 input core_clk, ring_clk, core_rst_n, ring_rst_n, dl_valid, cw_ready;
 input ring_in_valid, ring_in_write, ring_in_ack, scan_en, test_mode;
 input [31:0] dl_data;
 input [3:0] dl_keep;
 input [1:0] dl_path;
 input [2:0] ring_in_node;
 input [7:0] ring_in_addr;
 input [31:0] ring_in_data;
 input [3:0] scan_in;
 output dl_credit, cw_valid, ring_out_valid, ring_out_write, ring_out_ack;
 output [31:0] cw_data;
 output [1:0] cw_path;
 output [3:0] cw_last;
 output [7:0] cw_status;
 output [2:0] ring_out_node;
 output [7:0] ring_out_addr;
 output [31:0] ring_out_data;
 output [3:0] scan_out;
"""

TOP_PORTS = """module fec_top (core_clk, dmt_clk, ring_clk, scan_clk, core_rst_n, dmt_rst_n, ring_rst_n,
  in_valid, in_ready, in_data, in_tag, out_valid, out_ready, out_data, out_tag, out_last,
  out_status, tone_in, tone_out, ring_in_valid, ring_in_write, ring_in_ack, ring_in_node,
  ring_in_addr, ring_in_data, ring_out_valid, ring_out_write, ring_out_ack, ring_out_node,
  ring_out_addr, ring_out_data, scan_en, test_mode, scan_in, scan_out);
 input core_clk, dmt_clk, ring_clk, scan_clk, core_rst_n, dmt_rst_n, ring_rst_n;
 input in_valid, out_ready, ring_in_valid, ring_in_write, ring_in_ack, scan_en, test_mode;
 input [31:0] in_data;
 input [3:0] in_tag;
 input [95:0] tone_in;
 input [2:0] ring_in_node;
 input [7:0] ring_in_addr;
 input [31:0] ring_in_data;
 input [19:0] scan_in;
 output in_ready, out_valid, ring_out_valid, ring_out_write, ring_out_ack;
 output [31:0] out_data;
 output [3:0] out_tag;
 output [3:0] out_last;
 output [7:0] out_status;
 output [95:0] tone_out;
 output [2:0] ring_out_node;
 output [7:0] ring_out_addr;
 output [31:0] ring_out_data;
 output [19:0] scan_out;
"""


def chain_cells(prefix, chain, scan_in, scan_out, clock, length, broken=False, skew=False,
                scan_enable="scan_en"):
    """One chain of scan flops; options break it, put a deep clock branch or a stuck SCE on it."""
    lines = []
    previous = scan_in
    for index in range(length):
        q = f"{prefix}q_{chain}_{index}"
        flop_clock = clock
        # The second flop sits four buffers deeper in the clock tree than its neighbours.
        if skew and index == 1:
            for stage in range(4):
                lines.append(f" wire {prefix}tree_{chain}_{stage};")
                lines.append(f" sg13g2_buf_1 {prefix}treebuf_{chain}_{stage} (.A({flop_clock}),"
                             f" .X({prefix}tree_{chain}_{stage}));")
                flop_clock = f"{prefix}tree_{chain}_{stage}"
        scan_data = "1'b0" if broken and index == length // 2 else previous
        enable = scan_enable if index == length // 2 else "scan_en"
        lines.append(f" wire {q};")
        lines.append(f" sg13g2_sdfrbpq_1 {prefix}r_{chain}_{index} (.CLK({flop_clock}), .D(1'b0),"
                     f" .RESET_B(1'b1), .SCD({scan_data}), .SCE({enable}), .Q({q}));")
        previous = q
    lines.append(f" assign {scan_out} = {previous};")
    return lines


def part_netlist(length=3, broken=None, skew=None, stuck=None, loose=False):
    lines = [PART_PORTS]
    for chain in range(4):
        clock = "core_clk" if chain < 2 else "ring_clk"
        lines += chain_cells("", chain, f"scan_in[{chain}]", f"scan_out[{chain}]", clock, length,
                             broken=chain == broken, skew=chain == skew,
                             scan_enable="1'b0" if chain == stuck else "scan_en")
    if loose:
        lines.append(" sg13g2_sdfrbpq_1 r_loose (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1),"
                     " .SCD(1'b0), .SCE(scan_en), .Q());")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_netlist(length=3):
    """Four partition instances on scan bits 4p to 4p+3 and four chains of the top's own."""
    lines = [TOP_PORTS]
    for part in range(4):
        scan_in = ", ".join(f"scan_in[{4 * part + bit}]" for bit in reversed(range(4)))
        scan_out = ", ".join(f"part_out_{part}_{bit}" for bit in reversed(range(4)))
        lines += [f" wire part_out_{part}_{bit};" for bit in range(4)]
        lines.append(f" fec_part u_part{part} (.core_clk(scan_clk), .ring_clk(scan_clk),"
                     f" .core_rst_n(1'b1), .ring_rst_n(1'b1), .scan_en(scan_en),"
                     f" .test_mode(test_mode), .scan_in({{{scan_in}}}), .scan_out({{{scan_out}}}));")
        for bit in range(4):
            lines.append(f" sg13g2_buf_1 u_part{part}_out_{bit} (.A(part_out_{part}_{bit}),"
                         f" .X(scan_out[{4 * part + bit}]));")
    for chain in range(16, 20):
        lines += chain_cells("top_", chain, f"scan_in[{chain}]", f"scan_out[{chain}]", "scan_clk",
                             length)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class ScanShiftTest(unittest.TestCase):

    def check(self, name, text, env=None):
        folder = scratch(f"scan_{name}")
        (folder / "fec_part.v").write_text(text)
        return run(["bash", SCRIPT, "fec_part", str(folder / "fec_part.v")],
                   env={"CHECK_OUT": str(folder / "out"), **(env or {})})

    def test_whole_chains_pass(self):
        code, output = self.check("good", part_netlist())
        self.assertEqual(code, 0, output)
        self.assertIn("PASS fec_part chains=4 flops_shifted=12 of 12", check_line(output, "scan_shift"),
                      output)

    def test_deep_clock_branch_passes_with_delayed_outputs(self):
        code, output = self.check("skew", part_netlist(skew=0))
        self.assertEqual(code, 0, output)
        self.assertIn("fec_part chain 0: 3 flops shifted, 3 stitched", output)

    def test_deep_clock_branch_loses_a_flop_without_delay(self):
        code, output = self.check("skew_zero", part_netlist(skew=0), env={"SCAN_Q_DELAY": "0"})
        self.assertNotEqual(code, 0, output)
        self.assertIn("fec_part chain 0: 2 flops shifted, 3 stitched", output)
        self.assertIn("chain 0 2 of 3", check_line(output, "scan_shift"), output)

    def test_broken_chain_fails(self):
        code, output = self.check("broken", part_netlist(broken=2))
        self.assertNotEqual(code, 0, output)
        self.assertIn("fec_part chain 2: no shift seen, stitched chain broken at constant", output)
        self.assertIn("FAIL fec_part", check_line(output, "scan_shift"), output)

    def test_flop_out_of_shift_fails(self):
        code, output = self.check("stuck", part_netlist(stuck=1))
        self.assertNotEqual(code, 0, output)
        self.assertIn("fec_part chain 1: no shift seen, 3 stitched", output)
        self.assertIn("chain 1 0 of 3", check_line(output, "scan_shift"), output)

    def test_flop_on_no_chain_fails(self):
        code, output = self.check("loose", part_netlist(loose=True))
        self.assertNotEqual(code, 0, output)
        self.assertIn("1 scan flop on no chain", check_line(output, "scan_shift"), output)

    def test_top_counts_every_partition_instance(self):
        folder = scratch("scan_top")
        (folder / "fec_top.v").write_text(top_netlist())
        (folder / "fec_part.v").write_text(part_netlist())
        code, output = run(["bash", SCRIPT, "fec_top", str(folder / "fec_top.v"), str(folder / "fec_part.v")],
                           env={"CHECK_OUT": str(folder / "out")})
        self.assertEqual(code, 0, output)
        self.assertIn("fec_top chain 13: 3 flops shifted, 3 stitched", output)
        self.assertIn("PASS fec_top chains=20 flops_shifted=60 of 60", check_line(output, "scan_shift"),
                      output)

    def test_missing_netlist_fails(self):
        code, output = run(["bash", SCRIPT, "fec_part", "/nonexistent/fec_part.v"])
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL missing", check_line(output, "scan_shift"), output)


if __name__ == "__main__":
    unittest.main()
