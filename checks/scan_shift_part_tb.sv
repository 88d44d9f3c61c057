// Scan shift bench of a stitched fec_part netlist
`timescale 1ns/1ps

module scan_shift_part_tb;

  localparam int CHAINS = 4;
  localparam real HALF = 20.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       lfsr [CHAINS];
  int                cycles;
  int                log_file;
  string             log_name;

  always #(HALF) scan_clk = ~scan_clk;

  // Shift: test mode, scan enable, resets released, scan_clk on both trees
  fec_part dut (
    .core_clk       (scan_clk),
    .ring_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .dl_valid       (1'b0),
    .dl_data        (32'd0),
    .dl_keep        (4'd0),
    .dl_path        (2'd0),
    .dl_credit      (),
    .cw_valid       (),
    .cw_ready       (1'b0),
    .cw_data        (),
    .cw_path        (),
    .cw_last        (),
    .cw_status      (),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_node   (3'd0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_ack   (),
    .ring_out_node  (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100;
    if (!$value$plusargs("log=%s", log_name)) log_name = "scan_shift.log";
    log_file = $fopen(log_name, "w");
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;

    // New bit after each falling edge, output read just before the rising one
    repeat (cycles) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'd0);
      end
      #(HALF - 1.0);
      $fdisplay(log_file, "%b %b", scan_in, scan_out);
    end

    $fclose(log_file);
    $display("SHIFTED %0d cycles", cycles);
    $finish;
  end

endmodule
