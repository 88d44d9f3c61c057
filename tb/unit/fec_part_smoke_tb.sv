// Bring-up bench for fec_part: one case directory in, beats checked per path
`timescale 1ps / 1ps

module fec_part_smoke_tb;

  localparam int CORE_PERIOD = 8470;
  localparam int RING_PERIOD = 40000;
  localparam int MAX_BEATS   = 16384;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        dl_valid = 1'b0;
  logic [31:0] dl_data = '0;
  logic [3:0]  dl_keep = '0;
  logic [1:0]  dl_path = '0;
  logic        dl_credit;

  logic        cw_valid;
  logic        cw_ready = 1'b1;
  logic [31:0] cw_data;
  logic [1:0]  cw_path;
  logic [3:0]  cw_last;
  logic [7:0]  cw_status;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack = 1'b0;
  logic [2:0]  ring_in_node = '0;
  logic [7:0]  ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [2:0]  ring_out_node;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic [3:0]  scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  fec_part dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .dl_valid       (dl_valid),
    .dl_data        (dl_data),
    .dl_keep        (dl_keep),
    .dl_path        (dl_path),
    .dl_credit      (dl_credit),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_data        (cw_data),
    .cw_path        (cw_path),
    .cw_last        (cw_last),
    .cw_status      (cw_status),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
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
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Case files
  logic [31:0] counts [5];
  logic [31:0] cfg [4];
  logic [39:0] dl_beats [MAX_BEATS];
  logic [47:0] expected [MAX_BEATS];
  int          path_base [4];
  int          path_seen [4];
  int          errors = 0;
  int          ready_percent = 100;
  int          beats_out = 0;
  int          toggle_path = -1;

  // Ring access, retried while the node is busy
  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata);
    bit taken = 0;
    while (!taken) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_write = write;
      ring_in_node  = 3'd0;
      ring_in_addr  = addr;
      ring_in_data  = data;
      ring_in_ack   = 1'b0;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      taken = ring_out_valid && ring_out_ack;
      rdata = ring_out_data;
      repeat (10) @(negedge ring_clk);
    end
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
    logic [31:0] unused;
    ring_access(1'b0, addr, 32'd0, unused);
    ring_access(1'b0, addr, 32'd0, value);
  endtask

  // Output check
  always @(posedge core_clk) begin
    if (core_rst_n && cw_valid && cw_ready) begin
      automatic int p = cw_path;
      automatic logic [47:0] got = {2'b00, cw_path, cw_last, cw_status, cw_data};
      automatic logic [47:0] want;
      if (p == toggle_path) begin
        // this path's bytes were cut by EN, only the others are compared
      end else if (path_seen[p] >= counts[p + 1]) begin
        $display("ERROR extra beat on path %0d: %012h", p, got);
        errors++;
      end else begin
        want = expected[path_base[p] + path_seen[p]];
        if (got !== want) begin
          if (errors < 20) begin
            $display("ERROR path %0d beat %0d: got %012h want %012h", p, path_seen[p], got, want);
          end
          errors++;
        end
      end
      path_seen[p]++;
      beats_out++;
    end
  end

  always @(negedge core_clk) begin
    cw_ready <= ($urandom_range(99) < ready_percent);
  end

  // Credits and traffic
  int credits = 16;
  int sent = 0;
  longint cycle = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_bytes = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Occupancy and decode latency
  int peak_words = 0;
  int peak_path_words = 0;
  int latency_max = 0;
  longint end_time [$];

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      automatic int total_words = 0;
      for (int p = 0; p < 4; p++) begin
        total_words += dut.u_byte_feed.used_q[p];
        if (dut.u_byte_feed.used_q[p] > peak_path_words) begin
          peak_path_words = dut.u_byte_feed.used_q[p];
        end
      end
      if (total_words > peak_words) begin
        peak_words = total_words;
      end
      if (dut.end_valid) begin
        end_time.push_back(cycle);
      end
      if (dut.res_valid) begin
        automatic longint start = end_time.pop_front();
        if (cycle - start > latency_max) begin
          latency_max = int'(cycle - start);
        end
      end
    end
  end

  // Serializer stall reasons
  int stall_engine = 0;
  int stall_region = 0;
  int stall_open = 0;
  int idle_cycles = 0;
  int closes = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_byte_feed.send && dut.u_byte_feed.is_close) begin
      closes++;
    end
    if (core_rst_n && sent > 0 && sent < counts[0]) begin
      if (!dut.u_byte_feed.candidate) begin
        idle_cycles++;
      end else if (dut.u_byte_feed.enabled && !dut.u_byte_feed.room_ok) begin
        if (dut.u_byte_feed.s1_stall) begin
          stall_engine++;
        end else if (dut.u_byte_feed.is_last && dut.u_byte_feed.open_q[dut.u_byte_feed.path] == 2) begin
          stall_open++;
        end else begin
          stall_region++;
        end
      end
    end
  end

  initial begin
    string case_dir;
    logic [31:0] value;
    int total;
    int limit;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/p_basic";
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("toggle=%d", toggle_path));
    $readmemh({case_dir, "/count.hex"}, counts);
    $readmemh({case_dir, "/cfg.hex"}, cfg);
    $readmemh({case_dir, "/dl.hex"}, dl_beats);
    $readmemh({case_dir, "/cw.hex"}, expected);
    total = 0;
    for (int p = 0; p < 4; p++) begin
      path_base[p] = total;
      path_seen[p] = 0;
      total += counts[p + 1];
    end
    $display("case %s: %0d dl beats, %0d cw beats", case_dir, counts[0], total);

    // reset
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // settings
    for (int p = 0; p < 4; p++) begin
      ring_access(1'b1, 8'(8 * p), cfg[p], value);
    end
    for (int p = 0; p < 4; p++) begin
      ring_read(8'(8 * p), value);
      if (value !== cfg[p]) begin
        $display("ERROR CW_CFG %0d reads %08h", p, value);
        errors++;
      end
    end

    // EN cleared and set again for one path in mid-traffic
    if (toggle_path >= 0) begin
      fork
        begin
          logic [31:0] unused;
          wait (sent >= counts[0] / 3);
          ring_access(1'b1, 8'(8 * toggle_path), cfg[toggle_path] & ~32'h10000, unused);
          wait (sent >= (2 * counts[0]) / 3);
          ring_access(1'b1, 8'(8 * toggle_path), cfg[toggle_path], unused);
        end
      join_none
    end

    // beats against credits
    @(negedge core_clk);
    while (sent < counts[0]) begin
      if (credits > 0) begin
        dl_valid = 1'b1;
        {dl_path, dl_keep, dl_data} = dl_beats[sent][37:0];
        if (sent == counts[0] / 4) begin
          window_start = cycle;
          window_bytes = 0;
        end
        window_bytes += $countones(dl_beats[sent][35:32]);
        window_end = cycle;
        sent++;
        credits--;
      end else begin
        dl_valid = 1'b0;
      end
      @(posedge core_clk);
      if (dl_credit) begin
        credits++;
      end
      @(negedge core_clk);
    end
    dl_valid = 1'b0;

    // drain
    limit = 0;
    while (limit < 20000 && (beats_out < total || toggle_path >= 0 && limit < 2000)) begin
      @(posedge core_clk);
      limit++;
    end

    for (int p = 0; p < 4; p++) begin
      if (p != toggle_path && path_seen[p] != counts[p + 1]) begin
        $display("ERROR path %0d: %0d of %0d beats", p, path_seen[p], counts[p + 1]);
        errors++;
      end
    end

    for (int p = 0; p < 4; p++) begin
      logic [31:0] cw_count;
      logic [31:0] err_count;
      logic [31:0] fail_count;
      ring_read(8'(8 * p + 1), cw_count);
      ring_read(8'(8 * p + 2), err_count);
      ring_read(8'(8 * p + 3), fail_count);
      $display("path %0d counters: codewords %0d errors %0d failures %0d",
               p, cw_count, err_count, fail_count);
    end

    $display("peak words %0d (one path %0d), longest last byte to result %0d cycles",
             peak_words, peak_path_words, latency_max);
    $display("stalls: engine %0d region %0d open %0d, idle %0d, closed codewords %0d",
             stall_engine, stall_region, stall_open, idle_cycles, closes);
    $display("FIGURE bytes_per_kcycle %0d", (window_bytes * 1000) / (window_end - window_start + 1));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
