import unittest

from tests.checks.fixtures import ROOT, check_line, run, scratch

SCRIPT = str(ROOT / "checks" / "four_state_reset.sh")

PORTS = """module fec_part #(parameter int BM_PE = 25) (
  input  logic        core_clk, ring_clk, core_rst_n, ring_rst_n,
  input  logic        dl_valid,
  input  logic [31:0] dl_data,
  input  logic [3:0]  dl_keep,
  input  logic [1:0]  dl_path,
  output logic        dl_credit,
  output logic        cw_valid,
  input  logic        cw_ready,
  output logic [31:0] cw_data,
  output logic [1:0]  cw_path,
  output logic [3:0]  cw_last,
  output logic [7:0]  cw_status,
  input  logic        ring_in_valid, ring_in_write, ring_in_ack,
  input  logic [2:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid, ring_out_write, ring_out_ack,
  output logic [2:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        scan_en, test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);
"""

BODY = """
  logic valid_q;
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) valid_q <= 1'b0;
    else valid_q <= dl_valid;

  logic [3:0] last_q;
  always_ff @(posedge core_clk)
    if (dl_valid) last_q <= dl_keep;

  logic ring_q;
  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) ring_q <= 1'b0;
    else ring_q <= ring_in_valid;

  assign dl_credit = valid_q;
  assign cw_valid = valid_q;
  assign cw_data = '0;
  assign cw_path = '0;
  assign cw_last = LAST;
  assign cw_status = '0;
  assign ring_out_valid = ring_q;
  assign ring_out_write = 1'b0;
  assign ring_out_ack = ring_q;
  assign ring_out_node = '0;
  assign ring_out_addr = '0;
  assign ring_out_data = '0;
  assign scan_out = '0;
endmodule
"""


class FourStateResetTest(unittest.TestCase):

    def check(self, name, last):
        folder = scratch(f"four_state_{name}")
        (folder / "rtl").mkdir()
        (folder / "rtl" / "fec_part.sv").write_text(PORTS + BODY.replace("LAST", last))
        return run(["bash", SCRIPT, "fec_part"],
                   env={"RTL_DIR": str(folder / "rtl"), "CHECK_OUT": str(folder / "out")})

    def test_reset_outputs_pass(self):
        code, output = self.check("good", "valid_q ? last_q : 4'd0")
        self.assertEqual(code, 0, output)
        self.assertIn("PASS unknown_samples=0", check_line(output, "four_state_reset"), output)

    def test_unreset_output_fails(self):
        # cw_last straight from a register without reset stays X until the first beat.
        code, output = self.check("bad", "last_q")
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL", check_line(output, "four_state_reset"), output)
        self.assertIn("UNKNOWN fec_part cw_last", output)

    def test_missing_level_fails(self):
        folder = scratch("four_state_missing")
        code, output = run(["bash", SCRIPT, "fec_top"], env={"RTL_DIR": str(folder)})
        self.assertNotEqual(code, 0, output)
        self.assertIn("fec_top not run", check_line(output, "four_state_reset"), output)


if __name__ == "__main__":
    unittest.main()
