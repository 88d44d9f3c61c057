// Scan shift bench of a stitched fec_top netlist
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 20;
  localparam real HALF = 20.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       lfsr [CHAINS];
  int                cycles;
  int                log_file;
  string             log_name;

  always #(HALF) scan_clk = ~scan_clk;

  // Shift: test mode selects scan_clk for every tree, scan enable, resets released
  fec_top dut (
    .core_clk       (1'b0),
    .dmt_clk        (1'b0),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .dmt_rst_n      (1'b1),
    .ring_rst_n     (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_data        (32'd0),
    .in_tag         (4'd0),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_data       (),
    .out_tag        (),
    .out_last       (),
    .out_status     (),
    .tone_in        (96'd0),
    .tone_out       (),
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
