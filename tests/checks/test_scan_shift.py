import unittest

from tests.checks.fixtures import ROOT, check_line, run, scratch

SCRIPT = str(ROOT / "checks" / "scan_shift.sh")

PORTS = """module fec_part (core_clk, ring_clk, core_rst_n, ring_rst_n, dl_valid, dl_data, dl_keep,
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


def netlist(broken_chain=None, length=3):
    """Four chains of scan flops; the middle flop of broken_chain takes 0 on its scan input."""
    lines = [PORTS]
    for chain in range(4):
        previous = f"scan_in[{chain}]"
        clock = "core_clk" if chain < 2 else "ring_clk"
        for index in range(length):
            q = f"q_{chain}_{index}"
            lines.append(f" wire {q};")
            scan_data = "1'b0" if chain == broken_chain and index == length // 2 else previous
            lines.append(f" sg13g2_sdfrbpq_1 r_{chain}_{index} (.CLK({clock}), .D(1'b0), .RESET_B(core_rst_n),"
                         f" .SCD({scan_data}), .SCE(scan_en), .Q({q}));")
            previous = q
        lines.append(f" assign scan_out[{chain}] = {previous};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class ScanShiftTest(unittest.TestCase):

    def check(self, name, text):
        folder = scratch(f"scan_{name}")
        (folder / "fec_part.v").write_text(text)
        return run(["bash", SCRIPT, "fec_part", str(folder / "fec_part.v")],
                   env={"CHECK_OUT": str(folder / "out")})

    def test_whole_chains_pass(self):
        code, output = self.check("good", netlist())
        self.assertEqual(code, 0, output)
        self.assertIn("PASS fec_part chains=4 broken=0 flops_shifted=12 of 12",
                      check_line(output, "scan_shift"), output)

    def test_broken_chain_fails(self):
        code, output = self.check("broken", netlist(broken_chain=2))
        self.assertNotEqual(code, 0, output)
        self.assertIn("fec_part chain 2: no shift seen", output)
        self.assertIn("FAIL fec_part chains=4 broken=1", check_line(output, "scan_shift"), output)

    def test_missing_netlist_fails(self):
        code, output = run(["bash", SCRIPT, "fec_part", "/nonexistent/fec_part.v"])
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL missing", check_line(output, "scan_shift"), output)


if __name__ == "__main__":
    unittest.main()
