// Four-state reset bench of fec_part
`timescale 1ns/1ps

module four_state_part_tb;

  localparam real CORE_HALF = 4.235;
  localparam real RING_HALF = 20.0;
  localparam real SETTLE_NS = 100.0;
  localparam real RESET_NS = 160.0;
  localparam real WINDOW_NS = 1000.0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  logic        dl_credit;
  logic        cw_valid;
  logic [31:0] cw_data;
  logic [1:0]  cw_path;
  logic [3:0]  cw_last;
  logic [7:0]  cw_status;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [2:0]  ring_out_node;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic [3:0]  scan_out;

  int unknown_before = 0;
  int unknown_samples = 0;
  int samples = 0;
  logic [7:0] reported = '0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  fec_part dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .dl_valid       (1'b0),
    .dl_data        (32'd0),
    .dl_keep        (4'd0),
    .dl_path        (2'd0),
    .dl_credit      (dl_credit),
    .cw_valid       (cw_valid),
    .cw_ready       (1'b1),
    .cw_data        (cw_data),
    .cw_path        (cw_path),
    .cw_last        (cw_last),
    .cw_status      (cw_status),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_node   (3'd0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  task automatic sample(input int index, input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hffff_ffff : ((32'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknown_samples++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("UNKNOWN fec_part %s = %0b at %0.1f ns, %0.1f ns after release", name,
                 value & mask, $realtime, $realtime - SETTLE_NS - RESET_NS);
      end
    end
  endtask

  initial begin
    // X start with clocks running
    #(SETTLE_NS - 1.0);
    unknown_before = $isunknown({dl_credit, cw_valid, cw_last, ring_out_valid, ring_out_ack});
    #1;

    // every reset for its minimum length
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // every control output, once a nanosecond
    repeat (int'(WINDOW_NS)) begin
      #1;
      samples++;
      sample(0, "dl_credit", dl_credit, 1);
      sample(1, "cw_valid", cw_valid, 1);
      sample(2, "cw_last", cw_last, 4);
      sample(3, "ring_out_valid", ring_out_valid, 1);
      sample(4, "ring_out_ack", ring_out_ack, 1);
      sample(5, "scan_out", scan_out, 4);
    end

    $display("RESULT fec_part unknown_before %0d unknown_samples %0d samples %0d", unknown_before,
             unknown_samples, samples);
    $finish;
  end

endmodule
