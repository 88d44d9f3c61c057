// Deinterleaver unit bench, fec_top with stand-in partitions and checks on the dl_ bus
`timescale 1ns/1ps
module deint_top_tb;

  logic        core_clk = 0;
  logic        dmt_clk = 0;
  logic        ring_clk = 0;
  logic        scan_clk = 0;
  logic        core_rst_n = 0;
  logic        dmt_rst_n = 0;
  logic        ring_rst_n = 0;
  logic        in_valid = 0;
  logic        in_ready;
  logic [31:0] in_data = 0;
  logic [3:0]  in_tag = 0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [3:0]  out_tag;
  logic [3:0]  out_last;
  logic [7:0]  out_status;
  logic [95:0] tone_out;
  logic        ring_in_valid = 0;
  logic        ring_in_write = 0;
  logic        ring_in_ack = 0;
  logic [2:0]  ring_in_node = 0;
  logic [7:0]  ring_in_addr = 0;
  logic [31:0] ring_in_data = 0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [2:0]  ring_out_node;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic [19:0] scan_out;

  always #4.235 core_clk = ~core_clk;
  always #7.0765 dmt_clk = ~dmt_clk;
  always #20 ring_clk = ~ring_clk;

  fec_top dut (
    .core_clk, .dmt_clk, .ring_clk, .scan_clk, .core_rst_n, .dmt_rst_n, .ring_rst_n,
    .in_valid, .in_ready, .in_data, .in_tag,
    .out_valid, .out_ready(1'b1), .out_data, .out_tag, .out_last, .out_status,
    .tone_in(96'd0), .tone_out,
    .ring_in_valid, .ring_in_write, .ring_in_ack, .ring_in_node, .ring_in_addr, .ring_in_data,
    .ring_out_valid, .ring_out_write, .ring_out_ack, .ring_out_node, .ring_out_addr,
    .ring_out_data,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out
  );

  logic [39:0] ring_mem [0:255];
  logic [35:0] in_mem [0:65535];
  logic [71:0] event_mem [0:63];
  logic [11:0] out_mem [0:262143];
  logic [31:0] count_mem [0:19];
  int beats, ring_count, event_count, gap_permille;
  int expect_count [16];
  int expect_base [16];
  int received [16];
  int errors = 0;
  int beats_sent = 0;
  int last_dl = 0;
  int cycle = 0;
  string case_dir;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic ring_op(input logic write, input logic [7:0] addr, input logic [31:0] data,
                         output logic [31:0] rdata);
    bit done = 0;
    while (!done) begin
      @(negedge ring_clk);
      ring_in_valid = 1; ring_in_write = write; ring_in_ack = 0; ring_in_node = 0;
      ring_in_addr = addr; ring_in_data = data;
      @(negedge ring_clk);
      ring_in_valid = 0;
      forever begin
        @(posedge ring_clk);
        if (ring_out_valid && ring_out_addr == addr) break;
      end
      done = ring_out_ack;
      rdata = ring_out_data;
      repeat (12) @(posedge ring_clk);
    end
  endtask

  // dl_ monitor
  always @(posedge core_clk) begin
    if (dut.dl_valid != 0) begin
      int p;
      int tag;
      p = (dut.dl_valid == 4'b0001) ? 0 : (dut.dl_valid == 4'b0010) ? 1 :
          (dut.dl_valid == 4'b0100) ? 2 : (dut.dl_valid == 4'b1000) ? 3 : -1;
      if (p < 0) begin
        $error("dl_valid not one-hot %b", dut.dl_valid);
        errors++;
      end else begin
        tag = 4 * p + dut.dl_path;
        for (int b = 0; b < 4; b++) begin
          if (dut.dl_keep[b]) begin
            logic [7:0] got;
            got = dut.dl_data[8*b +: 8];
            if (received[tag] >= expect_count[tag]) begin
              if (errors < 20) $display("ERROR extra byte path %0d value %02x", tag, got);
              errors++;
            end else if (out_mem[expect_base[tag] + received[tag]][7:0] !== got) begin
              if (errors < 20)
                $display("ERROR path %0d byte %0d got %02x want %02x cycle %0d", tag,
                         received[tag], got, out_mem[expect_base[tag] + received[tag]][7:0],
                         cycle);
              errors++;
            end
            received[tag]++;
          end
        end
      end
      last_dl <= cycle;
    end
  end

  initial begin
    logic [31:0] rdata;
    int total;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("DEINT FAIL no +case");
      $finish;
    end
    $readmemh({case_dir, "/count.hex"}, count_mem);
    beats = count_mem[0];
    ring_count = count_mem[1];
    event_count = count_mem[2];
    gap_permille = count_mem[19];
    $readmemh({case_dir, "/ring.hex"}, ring_mem);
    $readmemh({case_dir, "/in.hex"}, in_mem);
    $readmemh({case_dir, "/events.hex"}, event_mem);
    $readmemh({case_dir, "/out.hex"}, out_mem);
    total = 0;
    for (int t = 0; t < 16; t++) begin
      expect_count[t] = count_mem[3 + t];
      expect_base[t] = total;
      total += expect_count[t];
      received[t] = 0;
    end

    repeat (5) @(posedge ring_clk);
    core_rst_n = 1; dmt_rst_n = 1; ring_rst_n = 1;
    repeat (5) @(posedge ring_clk);

    for (int r = 0; r < ring_count; r++) begin
      ring_op(1, ring_mem[r][39:32], ring_mem[r][31:0], rdata);
    end
    repeat (10) @(posedge ring_clk);

    fork
      begin
        for (int e = 0; e < event_count; e++) begin
          wait (beats_sent >= event_mem[e][71:40]);
          ring_op(1, event_mem[e][39:32], event_mem[e][31:0], rdata);
        end
      end
      begin
        for (int n = 0; n < beats; n++) begin
          while ($urandom_range(999) < gap_permille) @(posedge core_clk);
          #1;
          in_valid = 1;
          in_tag = in_mem[n][35:32];
          in_data = in_mem[n][31:0];
          @(posedge core_clk);
          while (!in_ready) @(posedge core_clk);
          #1;
          in_valid = 0;
          beats_sent = n + 1;
        end
      end
    join

    while (cycle - last_dl < 3000) @(posedge core_clk);
    for (int t = 0; t < 16; t++) begin
      if (received[t] != expect_count[t]) begin
        $display("ERROR path %0d received %0d of %0d bytes", t, received[t], expect_count[t]);
        errors++;
      end
    end
    for (int t = 0; t < 16; t++) begin
      ring_op(0, 8'(8 * t + 3), 32'd0, rdata);
      ring_op(0, 8'(8 * t + 3), 32'd0, rdata);
      if (expect_count[t] != 0) $display("path %0d bytes %0d stat %08x", t, received[t], rdata);
    end
    $display("cycles %0d beats %0d", cycle, beats);
    if (errors == 0) $display("DEINT PASS");
    else $display("DEINT FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("DEINT FAIL watchdog");
    $finish;
  end

endmodule
