// Two dmt_clk stages for the tone bus crossing the block
module tone_pipe (
  input  logic        dmt_clk,
  input  logic        dmt_rst_n,
  input  logic [95:0] tone_in,
  output logic [95:0] tone_out
);

  logic [95:0] north_q;
  logic [95:0] south_q;

  always_ff @(posedge dmt_clk or negedge dmt_rst_n) begin
    if (!dmt_rst_n) begin
      north_q <= '0;
      south_q <= '0;
    end else begin
      north_q <= tone_in;
      south_q <= north_q;
    end
  end

  assign tone_out = south_q;

endmodule
