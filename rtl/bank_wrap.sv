// Deinterleaver bank: 512x64 single-port SRAM with its command and read registers
module bank_wrap (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        cmd_read,
  input  logic        cmd_write,
  input  logic [8:0]  cmd_row,
  input  logic [7:0]  cmd_lane,
  input  logic [7:0]  cmd_data,

  output logic [63:0] rd_data
);

  logic        read_q;
  logic        write_q;
  logic [8:0]  row_q;
  logic [7:0]  lane_q;
  logic [7:0]  data_q;
  logic [63:0] sram_dout;
  logic [63:0] sram_din;
  logic [63:0] sram_mask;

  // command register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_q  <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q  <= cmd_read;
      write_q <= cmd_write;
    end
  end

  always_ff @(posedge core_clk) begin
    row_q  <= cmd_row;
    lane_q <= cmd_lane;
    data_q <= cmd_data;
  end

  // byte write replicated to every lane, one lane enabled
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sram_din[8*lane +: 8]  = data_q;
      sram_mask[8*lane +: 8] = {8{lane_q[lane]}};
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (core_clk),
    .A_MEN       (read_q | write_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (row_q),
    .A_DIN       (sram_din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        (sram_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read register
  always_ff @(posedge core_clk) begin
    rd_data <= sram_dout;
  end

endmodule
