// Four-state reset bench of fec_top
`timescale 1ns/1ps

module four_state_top_tb;

  localparam real CORE_HALF = 4.235;
  localparam real DMT_HALF = 7.0765;
  localparam real RING_HALF = 20.0;
  localparam real SCAN_HALF = 20.0;
  localparam real SETTLE_NS = 100.0;
  localparam real RESET_NS = 160.0;
  localparam real DMT_RESET_NS = 29.0;
  localparam real WINDOW_NS = 1000.0;

  logic        core_clk = 1'b0;
  logic        dmt_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        dmt_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [3:0]  out_tag;
  logic [3:0]  out_last;
  logic [7:0]  out_status;
  logic [95:0] tone_out;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [2:0]  ring_out_node;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic [19:0] scan_out;

  int unknown_before = 0;
  int unknown_samples = 0;
  int samples = 0;
  logic [7:0] reported = '0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(DMT_HALF) dmt_clk = ~dmt_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  fec_top dut (
    .core_clk       (core_clk),
    .dmt_clk        (dmt_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .dmt_rst_n      (dmt_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (32'd0),
    .in_tag         (4'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_tag        (out_tag),
    .out_last       (out_last),
    .out_status     (out_status),
    .tone_in        (96'd0),
    .tone_out       (tone_out),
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
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  task automatic sample(input int index, input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hffff_ffff : ((32'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknown_samples++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("UNKNOWN fec_top %s = %0b at %0.1f ns, %0.1f ns after release", name,
                 value & mask, $realtime, $realtime - SETTLE_NS - RESET_NS);
      end
    end
  endtask

  initial begin
    // X start with clocks running
    #(SETTLE_NS - 1.0);
    unknown_before = $isunknown({in_ready, out_valid, out_last, ring_out_valid, ring_out_ack});
    #1;

    // every reset for its minimum length
    core_rst_n = 1'b0;
    dmt_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(DMT_RESET_NS);
    dmt_rst_n = 1'b1;
    #(RESET_NS - DMT_RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // every control output, once a nanosecond
    repeat (int'(WINDOW_NS)) begin
      #1;
      samples++;
      sample(0, "in_ready", in_ready, 1);
      sample(1, "out_valid", out_valid, 1);
      sample(2, "out_last", out_last, 4);
      sample(3, "ring_out_valid", ring_out_valid, 1);
      sample(4, "ring_out_ack", ring_out_ack, 1);
      sample(5, "scan_out", scan_out, 20);
    end

    $display("RESULT fec_top unknown_before %0d unknown_samples %0d samples %0d", unknown_before,
             unknown_samples, samples);
    $finish;
  end

endmodule
