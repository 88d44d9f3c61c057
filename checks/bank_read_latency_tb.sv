// Cycle count from the address request to the partition input register, one path alone
`timescale 1ns/1ps

`ifndef REQUEST_VALID
`define REQUEST_VALID dut.u_addr_gen.rq_valid
`endif
`ifndef PART_INPUT_VALID
`define PART_INPUT_VALID dut.u_part0.u_dl_fifo.in_valid_q
`endif

module bank_read_latency_tb;

  localparam real CORE_HALF = 4.235;
  localparam real RING_HALF = 20.0;
  localparam int GAP = 32;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_ready;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [2:0]  ring_in_node = '0;
  logic [7:0]  ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [2:0]  ring_out_node;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;

  int cycle = 0;
  int request_cycle = -1;
  int arrivals = 0;
  int worst = 0;
  int missing = 0;
  int bank_reads = 0;
  string kind;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  fec_top dut (
    .core_clk       (core_clk),
    .dmt_clk        (1'b0),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .dmt_rst_n      (1'b0),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_tag         (4'd0),
    .out_valid      (),
    .out_ready      (1'b1),
    .out_data       (),
    .out_tag        (),
    .out_last       (),
    .out_status     (),
    .tone_in        (96'd0),
    .tone_out       (),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (1'b0),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       ()
  );

  // Edge 0 to edge 5
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (`REQUEST_VALID && request_cycle < 0) begin
      request_cycle <= cycle;
    end
    if (`PART_INPUT_VALID && request_cycle >= 0) begin
      $display("LATENCY %s %0d cycles", kind, cycle - request_cycle);
      if (cycle - request_cycle > worst) worst = cycle - request_cycle;
      arrivals++;
      request_cycle <= -1;
    end
  end

  // SRAM reads while bank beats are measured
  always @(posedge core_clk) begin
    if (kind == "bank") begin
      bank_reads += dut.u_bank0.read_q + dut.u_bank1.read_q + dut.u_bank2.read_q + dut.u_bank3.read_q
                  + dut.u_bank4.read_q + dut.u_bank5.read_q + dut.u_bank6.read_q + dut.u_bank7.read_q
                  + dut.u_bank8.read_q + dut.u_bank9.read_q + dut.u_bank10.read_q + dut.u_bank11.read_q;
    end
  end

  // Ring write, retried while the node is busy
  task automatic ring_write(input logic [2:0] node, input logic [7:0] addr, input logic [31:0] data);
    logic taken;
    taken = 1'b0;
    while (!taken) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_write = 1'b1;
      ring_in_node = node;
      ring_in_addr = addr;
      ring_in_data = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (8) begin
        @(posedge ring_clk);
        if (ring_out_valid && ring_out_write && ring_out_addr == addr) taken = ring_out_ack;
      end
    end
  endtask

  task automatic send_beat(input logic [31:0] data);
    @(negedge core_clk);
    request_cycle = -1;
    in_valid = 1'b1;
    in_data = data;
    do @(posedge core_clk); while (!in_ready);
    #1;
    in_valid = 1'b0;
  endtask

  // One path of I = 2 at depth D, bytes sent one beat at a time into an empty pipeline
  task automatic measure(input string name, input int depth);
    int earlier;
    ring_write(3'd0, 8'd2, 32'd0);
    ring_write(3'd0, 8'd0, {8'd1, 7'd0, depth[8:0], 8'd2});
    ring_write(3'd0, 8'd1, 32'd0);
    ring_write(3'd0, 8'd2, 32'd1);
    kind = "warmup";
    repeat (2 * depth) begin
      send_beat(32'h0403_0201);
      repeat (GAP) @(posedge core_clk);
    end
    kind = name;
    repeat (8) begin
      earlier = arrivals;
      send_beat(32'h0807_0605);
      repeat (GAP) @(posedge core_clk);
      if (arrivals != earlier + 1) missing++;
    end
  endtask

  initial begin
    #200;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // The partition passes R = 0 codewords of 255 bytes.
    ring_write(3'd1, 8'd0, {15'd0, 1'b1, 3'd0, 5'd0, 8'd255});

    // D = 1 sends every byte on the bypass lane, D = 17 holds the j = 0 bytes in a bank.
    measure("bypass", 1);
    measure("bank", 17);

    $display("RESULT worst %0d missing %0d bank_reads %0d", worst, missing, bank_reads);
    $finish;
  end

endmodule
