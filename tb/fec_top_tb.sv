`timescale 1ns/1ps

// Testbench of fec_top from its ports: input and output streams, tone bus, register ring
module fec_top_tb;

  localparam int MAX_IN_BEATS = 65536;
  localparam int MAX_OUT_BEATS = 65536;
  localparam int MAX_PACKETS = 256;
  localparam int MAX_EVENTS = 64;
  localparam int RING_STAGES = 6;
  localparam int RING_NODES = 5;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real DMT_PERIOD_NS = 14.153;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int STALL_CYCLES = 20000;
  localparam int MAX_ERRORS = 40;

  // Shortest legal reset pulses. The core and ring resets must be seen by the ring_clk
  // end of every node's handshake, the tone reset only by dmt_clk.
  localparam real RESET_MIN_NS = 4 * RING_PERIOD_NS;
  localparam real DMT_RESET_MIN_NS = 29.0;

  // Reset sweep registers: RCFG_CFG and PATH_BASE of a path that the case leaves off at
  // the top, CW_CFG of local paths 3 and 2 in a partition.
  localparam logic [7:0] TOP_SWEEP_ADDR = 8'h80;
  localparam logic [31:0] TOP_SWEEP_FIELDS = 32'hff01_ff0f;
  localparam logic [31:0] TOP_SOURCE_FIELDS = 32'h0000_ffff;
  localparam logic [31:0] TOP_SWEEP_OLD = 32'h1101_0305;
  localparam logic [31:0] TOP_SWEEP_NEW = 32'h2200_7a0a;
  localparam logic [31:0] TOP_SOURCE_VALUE = 32'h0000_a5c3;
  localparam logic [7:0] PART_SWEEP_ADDR = 8'h18;
  localparam logic [7:0] PART_SOURCE_ADDR = 8'h10;
  localparam logic [31:0] PART_FIELDS = 32'h0001_1fff;
  localparam logic [31:0] PART_SWEEP_OLD = 32'h0000_065a;
  localparam logic [31:0] PART_SWEEP_NEW = 32'h0000_0ca5;
  localparam logic [31:0] PART_SOURCE_VALUE = 32'h0000_0a33;

  // clocks and resets
  logic core_clk = 1'b0;
  logic dmt_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dmt_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // streams
  logic in_valid = 1'b0;
  wire in_ready;
  logic [31:0] in_data = '0;
  logic [3:0] in_tag = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [31:0] out_data;
  wire [3:0] out_tag;
  wire [3:0] out_last;
  wire [7:0] out_status;

  // tone bus
  logic [95:0] tone_in = '0;
  wire [95:0] tone_out;

  // ring
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_ack = 1'b0;
  logic [2:0] ring_in_node = '0;
  logic [7:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [2:0] ring_out_node;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;

  // Scan is held off. Both test-mode runs hold test_mode high from time zero, before the
  // first reset, to the end. $test$plusargs matches a prefix, so +test=test_mode_traffic
  // sets test_mode as well.
  bit test_traffic = $test$plusargs("test=test_mode_traffic");
  bit scan_clock_run = $test$plusargs("test=test_mode") && !test_traffic;
  logic scan_en = 1'b0;
  logic test_mode = $test$plusargs("test=test_mode");
  bit scan_host = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  fec_top dut (
    .core_clk(core_clk),
    .dmt_clk(dmt_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .dmt_rst_n(dmt_rst_n),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_last(out_last),
    .out_status(out_status),
    .tone_in(tone_in),
    .tone_out(tone_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_node(ring_in_node),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock generation
  // In test mode every tree of the design runs on scan_clk. The test_mode_traffic run then
  // copies core_clk onto the other three clocks in the same step, so that the drivers and
  // monitors on core_clk, dmt_clk and ring_clk edges stay on the edges that the design sees.
  real core_period_ns = 8.47;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
      if (test_traffic) begin
        scan_clk = core_clk;
        dmt_clk = core_clk;
        ring_clk = core_clk;
      end
    end
  end

  // In the test_mode run ring_clk runs at 31 ns against scan_clk's 40, so that a ring stage
  // left on ring_clk drifts away from the copy on scan_clk within a few edges.
  localparam real TEST_RING_PERIOD_NS = 31.0;

  initial begin
    #3.0;
    if (!test_traffic)
      forever #((scan_clock_run ? TEST_RING_PERIOD_NS : RING_PERIOD_NS) / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #1.3;
    if (!test_traffic)
      forever #(DMT_PERIOD_NS / 2.0) dmt_clk = ~dmt_clk;
  end

  // scan_clk runs in every test but test_mode_traffic, to show that the functional clocks
  // ignore it. The test_mode run may hold it low for a while (scan_hold). The time of every
  // rising edge is noted before the edge is made.
  bit scan_hold = 1'b0;
  realtime scan_rise_ns = -1.0;

  initial begin
    #7.9;
    if (!test_traffic)
      forever begin
        #(SCAN_PERIOD_NS / 2.0);
        if (scan_clk || !scan_hold) begin
          if (!scan_clk)
            scan_rise_ns = $realtime;
          scan_clk = ~scan_clk;
        end
      end
  end

  // Random numbers come from the bench's own xorshift so that a seed gives the same
  // run on every simulator and netlist.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return int'(random_word() % bound);
  endfunction

  // verdict
  bit verbose = 1'b0;
  int error_count = 0;
  bit judged = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 2000000;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL watchdog: no verdict after %0d core_clk cycles", cycle);
      $finish;
    end
  end

  // case files
  string test_name = "aligned";
  string case_name = "";
  logic [35:0] in_beats [MAX_IN_BEATS];
  logic [47:0] out_beats [MAX_OUT_BEATS];
  logic [47:0] ring_packets [MAX_PACKETS];
  logic [79:0] events [MAX_EVENTS];
  logic [31:0] case_counts [19];
  logic [47:0] expected_counters [16];
  logic [31:0] predicted_rates [2];
  bit rates_predicted = 1'b0;
  int in_total = 0;
  int packet_total = 0;
  int event_total = 0;
  int out_count [16] = '{default: 0};
  int out_base [16] = '{default: 0};
  int out_total = 0;
  int tag_beats [16] = '{default: 0};
  int interleaving [16] = '{default: 0};
  bit path_on [16] = '{default: 1'b0};
  bit codeword_on [16] = '{default: 1'b0};

  // Two codewords (N = 10, R = 2) for a free path of the first partition, sent straight
  // through (I = 1, D = 1) after the case's own beats. The first carries one value at two
  // positions, so S0 = 0 and deg(Lambda) = 2 > t. It must leave uncorrected with status
  // 0x80, although its Lambda has a root at data position 8. The second has one error.
  localparam int DEGREE_IN_BEATS = 5;
  localparam int DEGREE_OUT_BEATS = 4;
  localparam logic [31:0] DEGREE_IN [DEGREE_IN_BEATS] = '{
    32'h8224_0742, 32'h2bb0_53dc, 32'h7c90_bb4c, 32'h5eb1_1796, 32'h2829_8950
  };
  localparam logic [43:0] DEGREE_OUT [DEGREE_OUT_BEATS] = '{
    {4'h0, 8'h00, 32'h8224_0742}, {4'h8, 8'h80, 32'h2bb0_53dc},
    {4'h0, 8'h00, 32'h1796_7c90}, {4'h8, 8'h01, 32'h8950_5eeb}
  };
  int degree_path = -1;

  task automatic add_degree_path();
    for (int tag = 3; tag >= 0; tag--)
      if (!path_on[tag] && interleaving[tag] == 0 && !codeword_on[tag] && tag_beats[tag] == 0
          && out_count[tag] == 0)
        degree_path = tag;
    if (degree_path < 0 || in_total + DEGREE_IN_BEATS > MAX_IN_BEATS || packet_total + 4 > MAX_PACKETS
        || out_total + DEGREE_OUT_BEATS > MAX_OUT_BEATS)
      return;

    ring_packets[packet_total] = {4'h1, 4'h0, 8'(8 * degree_path), 32'h0000_0101};
    ring_packets[packet_total + 1] = {4'h1, 4'h0, 8'(8 * degree_path + 1), 32'h0};
    ring_packets[packet_total + 2] = {4'h1, 4'h1, 8'(8 * degree_path), 32'h0001_020a};
    ring_packets[packet_total + 3] = {4'h1, 4'h0, 8'(8 * degree_path + 2), 32'h1};
    packet_total += 4;
    path_on[degree_path] = 1'b1;
    interleaving[degree_path] = 1;
    codeword_on[degree_path] = 1'b1;

    for (int index = 0; index < DEGREE_IN_BEATS; index++)
      in_beats[in_total + index] = {4'(degree_path), DEGREE_IN[index]};
    in_total += DEGREE_IN_BEATS;
    tag_beats[degree_path] += DEGREE_IN_BEATS;
    for (int index = 0; index < DEGREE_OUT_BEATS; index++)
      out_beats[out_total + index] = {4'(degree_path), DEGREE_OUT[index]};
    out_base[degree_path] = out_total;
    out_count[degree_path] = DEGREE_OUT_BEATS;
    out_total += DEGREE_OUT_BEATS;
    expected_counters[degree_path] = '0;
    for (int index = 0; index < DEGREE_OUT_BEATS; index++)
      if (DEGREE_OUT[index][43:40] != 0)
        expected_counters[degree_path] += {16'd1, 12'd0, DEGREE_OUT[index][35:32], 15'd0, DEGREE_OUT[index][39]};
    $display("path %0d added with a deg(Lambda) > t codeword", degree_path);
  endtask

  task automatic load_case();
    string folder;
    int file;
    logic [47:0] packet;
    int path;
    // forget the settings of a case loaded earlier in the run
    tag_beats = '{default: 0};
    interleaving = '{default: 0};
    path_on = '{default: 1'b0};
    codeword_on = '{default: 1'b0};
    degree_path = -1;
    if (!$value$plusargs("case_dir=%s", folder))
      folder = {"tests/cases/", case_name};
    file = $fopen({folder, "/count.hex"}, "r");
    if (file == 0) begin
      fail({"no case files in ", folder});
      finish_run();
    end
    $fclose(file);
    $readmemh({folder, "/count.hex"}, case_counts);
    in_total = int'(case_counts[0]);
    packet_total = int'(case_counts[1]);
    event_total = int'(case_counts[2]);
    if (in_total > MAX_IN_BEATS || packet_total > MAX_PACKETS || event_total > MAX_EVENTS) begin
      fail("case is larger than the bench holds");
      finish_run();
    end
    $readmemh({folder, "/in.hex"}, in_beats);
    $readmemh({folder, "/out.hex"}, out_beats);
    $readmemh({folder, "/ring.hex"}, ring_packets);
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/counters.hex"}, expected_counters);
    file = $fopen({folder, "/rate.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/rate.hex"}, predicted_rates);
      rates_predicted = 1'b1;
    end
    for (int tag = 0; tag < 16; tag++) begin
      out_count[tag] = int'(case_counts[tag + 3]);
      out_base[tag] = tag == 0 ? 0 : out_base[tag - 1] + out_count[tag - 1];
    end
    out_total = out_base[15] + out_count[15];
    if (out_total > MAX_OUT_BEATS) begin
      fail("case has more out beats than the bench holds");
      finish_run();
    end
    for (int index = 0; index < in_total; index++)
      tag_beats[in_beats[index][35:32]]++;

    // settings the checks need
    for (int index = 0; index < packet_total; index++) begin
      packet = ring_packets[index];
      if (packet[47:44] != 4'h1)
        continue;
      if (packet[43:40] == 4'h0 && packet[39:32] < 8'h80) begin
        path = int'(packet[39:35]);
        if (packet[34:32] == 3'd0)
          interleaving[path] = int'(packet[7:0]);
        if (packet[34:32] == 3'd2)
          path_on[path] = packet[0];
      end
      if (packet[43:40] >= 4'h1 && packet[43:40] <= 4'h4 && packet[34:32] == 3'd0 && packet[39:37] == 3'd0) begin
        path = 4 * int'(packet[43:40] - 4'h1) + int'(packet[36:35]);
        codeword_on[path] = packet[16];
      end
    end
    add_degree_path();
    for (int path = 15; path >= 0; path--)
      if (!path_on[path] && interleaving[path] == 0) begin
        source_addr[0] = 8'(8 * path + 1);
        break;
      end
    $display("case %s: %0d input beats, %0d ring packets, %0d events, %0d output beats", folder, in_total,
             packet_total, event_total, out_total);
  endtask

  // Copy of the core reset synchronizer, which test mode bypasses. While it holds, in_ready
  // and out_valid stay low.
  logic [1:0] core_sync = 2'b00;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_sync <= 2'b00;
    else
      core_sync <= {core_sync[0], 1'b1};
  end

  wire core_live = test_mode ? core_rst_n : core_sync[1];

  // input driver
  bit feeding = 1'b0;
  bit feed_gaps = 1'b0;
  int in_next = 0;
  int in_stop = 0;
  longint in_bytes = 0;
  longint stall_cycles_seen = 0;
  longint last_progress = 0;
  int in_window_first = 0;
  int in_window_last = 0;
  longint in_window_start = 0;
  longint in_window_end = 0;

  always @(posedge core_clk) begin
    logic [31:0] junk;
    // the test_mode run drives the input on scan_clk itself
    if (!scan_host) begin
      if (judged && !core_live && in_ready)
        fail("in_ready while the core is in reset");
      if (core_live && in_valid && in_ready) begin
        if (in_next == in_window_first)
          in_window_start = cycle;
        if (in_next == in_window_last)
          in_window_end = cycle;
        in_next++;
        in_bytes += 4;
        last_progress = cycle;
      end
      if (core_live && in_valid && !in_ready)
        stall_cycles_seen++;
      if (!feeding) begin
        junk = random_word();
        in_valid <= 1'b0;
        in_tag <= junk[3:0];
        in_data <= random_word();
      end else if (!(in_valid && !in_ready)) begin
        junk = random_word();
        in_valid <= 1'b0;
        in_tag <= junk[3:0];
        in_data <= random_word();
        if (in_next < in_stop && !(feed_gaps && random_below(5) == 0)) begin
          in_valid <= 1'b1;
          in_tag <= in_beats[in_next][35:32];
          in_data <= in_beats[in_next][31:0];
        end
      end
    end
  end

  // out_ready patterns
  bit ready_random = 1'b0;
  bit ready_hold = 1'b0;
  int ready_duty = 100;

  // Merge order. The saturate run stops out_ready for MERGE_STALL_CYCLES once its rate window
  // has closed, so that every partition has a beat waiting. After the two beats of the out
  // stage, the next MERGE_TURN_BEATS beats must take the four partitions in turn.
  localparam int MERGE_STALL_CYCLES = 1000;
  localparam int MERGE_TURN_BEATS = 8;
  bit merge_check = 1'b0;
  bit merge_released = 1'b0;
  int merge_stall = 0;
  int merge_beats = 0;
  int merge_last_part = 0;

  always @(posedge core_clk) begin
    if (ready_random && cycle % 300 == 0)
      ready_duty = random_below(4) == 0 ? 0 : 10 + random_below(91);
    out_ready <= (!ready_random || random_below(100) < ready_duty) && merge_stall == 0 && !ready_hold;
    if (merge_stall > 0) begin
      merge_stall--;
      merge_released = merge_stall == 0;
    end
  end

  // output checker
  int out_index [16] = '{default: 0};
  int out_received = 0;
  int out_window_first = 0;
  int out_window_last = 0;
  longint out_window_start = 0;
  longint out_window_end = 0;
  longint part_window_bytes [4] = '{default: 0};
  bit hold_pending = 1'b0;
  logic [47:0] held_beat = '0;

  task automatic check_out_beat();
    logic [47:0] expected;
    int tag;
    tag = int'(out_tag);
    if (closing && tag == close_tag)
      return;
    if (out_received == out_window_first)
      out_window_start = cycle;
    if (out_received == out_window_last)
      out_window_end = cycle;
    if (out_received >= out_window_first && out_received < out_window_last)
      part_window_bytes[tag / 4] += 4;
    out_received++;
    last_progress = cycle;
    if (out_index[tag] >= out_count[tag]) begin
      fail($sformatf("path %0d: beat %08h beyond the %0d expected", tag, out_data, out_count[tag]));
      return;
    end
    if (merge_released && merge_beats < MERGE_TURN_BEATS + 2) begin
      if (merge_beats > 2 && tag / 4 != (merge_last_part + 1) % 4)
        fail($sformatf("beat %0d after the merge stall from partition %0d, after partition %0d", merge_beats,
                       tag / 4, merge_last_part));
      merge_last_part = tag / 4;
      merge_beats++;
    end
    if (merge_check && !merge_released && out_received == out_window_last + 1)
      merge_stall = MERGE_STALL_CYCLES;
    expected = out_beats[out_base[tag] + out_index[tag]];
    if (out_data !== expected[31:0] || out_last !== expected[43:40]
        || (expected[43:40] != 0 && out_status !== expected[39:32]))
      fail($sformatf("path %0d beat %0d: data %08h last %04b status %02h, expected %08h %04b %02h",
                     tag, out_index[tag], out_data, out_last, out_status,
                     expected[31:0], expected[43:40], expected[39:32]));
    out_index[tag]++;
  endtask

  always @(posedge core_clk) begin
    if (judged && !core_live) begin
      if (out_valid !== 1'b0)
        fail("out_valid while the core is in reset");
      hold_pending = 1'b0;
    end else if (judged) begin
      if (hold_pending && (out_valid !== 1'b1 || {out_tag, out_last, out_data} !== held_beat[47:8]
                           || (out_last != 0 && out_status !== held_beat[7:0])))
        fail("out_ beat changed while out_ready was low");
      if (out_valid === 1'bx)
        fail("out_valid unknown");
      if (out_valid && out_ready)
        check_out_beat();
      hold_pending = out_valid && !out_ready;
      held_beat = {out_tag, out_last, out_data, out_status};
    end
  end

  // Tone bus. We change tone_in on the falling edge of dmt_clk, and tone_out must show
  // the value taken two rising edges earlier. The check rests for six edges after a
  // tone reset, which covers the synchronizer and both stages.
  logic [95:0] tone_taken [2] = '{default: '0};
  int dmt_quiet = 0;
  longint tone_checked = 0;

  always @(negedge dmt_clk)
    if (!scan_clock_run)
      tone_in <= {random_word(), random_word(), random_word()};

  always @(posedge dmt_clk or negedge dmt_rst_n) begin
    if (!dmt_rst_n) begin
      dmt_quiet <= 0;
    end else begin
      if (dmt_quiet < 1000)
        dmt_quiet <= dmt_quiet + 1;
      if (judged && dmt_quiet >= 6) begin
        tone_checked++;
        if (tone_out !== tone_taken[1])
          fail($sformatf("tone_out %024h, tone_in two dmt_clk cycles earlier was %024h", tone_out, tone_taken[1]));
      end
    end
  end

  // tone_out is 0 from the tone reset until two dmt_clk edges after its release. Test mode
  // bypasses the synchronizer and the stages load from the first edge on, so there tone_out
  // may change from the second edge.
  bit dmt_reset_seen = 1'b0;
  wire [1:0] dmt_zero_edges = test_mode ? 2'd1 : 2'd2;

  always @(negedge dmt_rst_n) begin
    dmt_reset_seen = !scan_clock_run;
    #0.001;
    if (tone_out !== '0)
      fail($sformatf("tone_out %024h as the tone reset asserts", tone_out));
  end

  always @(negedge dmt_clk)
    if (dmt_reset_seen && (!dmt_rst_n || dmt_quiet <= int'(dmt_zero_edges)) && tone_out !== '0)
      fail($sformatf("tone_out %024h within %0d dmt_clk edges of the tone reset", tone_out, dmt_zero_edges));

  always @(posedge dmt_clk) begin
    tone_taken[1] <= tone_taken[0];
    tone_taken[0] <= tone_in;
  end

  // Ring flight record. Every node is one register stage, so a packet captured at a
  // ring_clk edge is due at ring_out exactly RING_STAGES edges later. A packet may be
  // lost only to a ring reset, including the two release edges after it.
  logic [7:0] ring_flight = '0;
  logic [7:0] ring_excused = '0;
  int ring_quiet = 0;
  bit ring_disturbed = 1'b0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_flight <= '0;
      ring_excused <= '0;
      ring_quiet <= 0;
    end else begin
      ring_flight <= {ring_flight[6:0], ring_in_valid};
      ring_excused <= {ring_excused[6:0], ring_in_valid && ring_quiet < 3};
      if (ring_quiet < 1000)
        ring_quiet <= ring_quiet + 1;
      if (judged && ring_out_valid && !ring_flight[RING_STAGES - 1])
        fail("ring_out_valid with no packet due");
      if (judged && !ring_out_valid && ring_flight[RING_STAGES - 1] && !ring_excused[RING_STAGES - 1])
        fail("ring packet lost without a ring reset");
    end
  end

  always @(negedge ring_rst_n or negedge core_rst_n)
    ring_disturbed = 1'b1;

  // Copy of the ring stages. Every field moves on in every cycle, valid or not, and between
  // packets only the node field changes (each node decrements it). We compare all of
  // ring_out_* with the copy between packets, and valid, write, node and addr while a packet
  // is out. The copy sits behind its own two-flop ring reset synchronizer, bypassed in test
  // mode as in the design, so it releases at the same edge as the nodes.
  typedef struct packed {
    logic valid;
    logic write;
    logic ack;
    logic [2:0] node;
    logic [7:0] addr;
    logic [31:0] data;
  } ring_fields_t;

  logic [1:0] ring_sync = 2'b00;
  ring_fields_t ring_copy [RING_STAGES];
  bit ring_copy_known = 1'b0;
  wire ring_copy_rst_n = test_mode ? ring_rst_n : ring_sync[1];
  wire ring_fields_t ring_seen = {ring_out_valid, ring_out_write, ring_out_ack, ring_out_node, ring_out_addr,
                                  ring_out_data};

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_sync <= 2'b00;
    else
      ring_sync <= {ring_sync[0], 1'b1};
  end

  always @(posedge ring_clk or negedge ring_copy_rst_n) begin
    if (!ring_copy_rst_n) begin
      for (int stage = 0; stage < RING_STAGES; stage++)
        ring_copy[stage] <= '0;
    end else begin
      ring_copy[0] <= {ring_in_valid, ring_in_write, ring_in_ack, 3'(ring_in_node - 3'd1), ring_in_addr,
                       ring_in_data};
      for (int stage = 1; stage < RING_STAGES; stage++) begin
        ring_copy[stage] <= ring_copy[stage - 1];
        if (stage < RING_NODES)
          ring_copy[stage].node <= ring_copy[stage - 1].node - 3'd1;
      end
    end
  end

  wire ring_fields_t ring_due = ring_copy[RING_STAGES - 1];

  always @(negedge ring_clk)
    if (ring_copy_known && (ring_due.valid ? {ring_seen.valid, ring_seen.write, ring_seen.node, ring_seen.addr}
                                             !== {ring_due.valid, ring_due.write, ring_due.node, ring_due.addr}
                                           : ring_seen !== ring_due))
      fail($sformatf("ring_out_* %012h, the ring stages give %012h", ring_seen, ring_due));

  // Flops that miss their reset show in the moment it asserts, before the next clock edge
  // loads them with the reset values of the stage ahead.
  always @(negedge ring_rst_n) begin
    ring_copy_known = !scan_clock_run;
    #0.001;
    if (ring_seen !== '0)
      fail($sformatf("ring_out_* %012h as the ring reset asserts", ring_seen));
  end

  // Ring host. It drives and samples on the falling edge of ring_clk, halfway between
  // the edges at which the nodes capture, or of scan_clk in the test_mode run's traffic.
  task automatic ring_edge();
    if (scan_host)
      @(negedge scan_clk);
    else
      @(negedge ring_clk);
  endtask

  task automatic ring_packet(input bit write, input logic [2:0] node, input logic [7:0] addr,
                             input logic [31:0] data, output bit returned, output bit ack,
                             output logic [31:0] answer);
    logic [31:0] junk;
    ring_edge();
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_node = node;
    ring_in_addr = addr;
    ring_in_data = data;
    ring_in_ack = 1'b0;
    for (int edge_count = 1; edge_count <= RING_STAGES; edge_count++) begin
      ring_edge();
      if (edge_count == 1) begin
        junk = random_word();
        ring_in_valid = 1'b0;
        ring_in_write = junk[0];
        ring_in_node = junk[3:1];
        ring_in_addr = junk[15:8];
        ring_in_data = random_word();
      end
    end
    returned = ring_out_valid;
    ack = ring_out_ack;
    answer = ring_out_data;
    if (verbose)
      $display("%0.1f ns ring %s node %0d addr %02h data %08h: returned %b ack %b answer %08h", $realtime,
               write ? "write" : "read", node, addr, data, returned, ack, answer);
    if (returned && judged) begin
      if (ring_out_write !== write || ring_out_addr !== addr || ring_out_node !== node - 3'(RING_NODES))
        fail($sformatf("ring packet came back as write %b node %0d addr %02h, sent %b %0d %02h",
                       ring_out_write, ring_out_node, ring_out_addr, write, node, addr));
      if ((write || !ack) && ring_out_data !== data)
        fail($sformatf("ring packet data changed to %08h from %08h", ring_out_data, data));
      if (node >= RING_NODES && ack)
        fail("ring packet for no node came back acknowledged");
    end
  endtask

  task automatic ring_take(input bit write, input logic [2:0] node, input logic [7:0] addr,
                           input logic [31:0] data, output logic [31:0] answer);
    bit returned;
    bit ack;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_packet(write, node, addr, data, returned, ack, answer);
      if (returned && ack)
        return;
    end
    fail($sformatf("ring packet to node %0d address %02h never accepted", node, addr));
  endtask

  task automatic ring_write(input logic [2:0] node, input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] answer;
    ring_take(1'b1, node, addr, data, answer);
  endtask

  // A read answers with the value that the previous accepted read fetched, so we send
  // it twice. A reset between the two packets spoils the answer, and we start again.
  task automatic ring_read(input logic [2:0] node, input logic [7:0] addr, output logic [31:0] value);
    logic [31:0] first;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_disturbed = 1'b0;
      ring_take(1'b0, node, addr, 32'h0, first);
      ring_take(1'b0, node, addr, 32'h0, value);
      if (!ring_disturbed)
        return;
    end
    fail($sformatf("ring read of node %0d address %02h cut by resets four times", node, addr));
  endtask

  task automatic ring_dropped(input logic [2:0] node, output bit dropped);
    logic [31:0] answer;
    ring_take(1'b0, node, 8'hff, 32'h0, answer);
    dropped = answer[0];
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // resets
  // Nothing more is sent after a core reset until the host sets the paths again, so
  // the feed stops with the reset.
  task automatic pulse_resets(input bit core, input bit ring, input bit dmt);
    if (core) begin
      feeding = 1'b0;
      core_rst_n = 1'b0;
    end
    if (ring)
      ring_rst_n = 1'b0;
    if (dmt)
      dmt_rst_n = 1'b0;
    if (dmt) begin
      #(DMT_RESET_MIN_NS);
      dmt_rst_n = 1'b1;
    end
    if (core || ring) begin
      #(RESET_MIN_NS - (dmt ? DMT_RESET_MIN_NS : 0.0));
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic wait_core_live();
    while (!core_live)
      @(posedge core_clk);
  endtask

  // Power-on starts with the resets high for one reset length, so that the reset
  // synchronizers settle high and then fall. A flop on a gated clock sees no clock edge
  // while its enable is low, and without that falling edge it would keep its start value.
  task automatic power_on();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    dmt_rst_n = 1'b1;
    #(RESET_MIN_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    dmt_rst_n = 1'b0;
    judged = 1'b1;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    dmt_rst_n = 1'b1;
    wait_core_live();
  endtask

  // sweep registers of the top and of the last partition
  logic [7:0] sweep_addr [2] = '{TOP_SWEEP_ADDR, PART_SWEEP_ADDR};
  logic [7:0] source_addr [2] = '{8'h79, PART_SOURCE_ADDR};
  logic [31:0] sweep_fields [2] = '{TOP_SWEEP_FIELDS, PART_FIELDS};
  logic [31:0] source_fields [2] = '{TOP_SOURCE_FIELDS, PART_FIELDS};
  logic [31:0] sweep_old [2] = '{TOP_SWEEP_OLD, PART_SWEEP_OLD};
  logic [31:0] sweep_new [2] = '{TOP_SWEEP_NEW, PART_SWEEP_NEW};
  logic [31:0] source_value [2] = '{TOP_SOURCE_VALUE, PART_SOURCE_VALUE};
  logic [31:0] sweep_reset [2] = '{default: '0};
  logic [31:0] source_reset [2] = '{default: '0};

  function automatic logic [2:0] sweep_node(int which);
    return which == 0 ? 3'd0 : 3'd4;
  endfunction

  // The first reads after power-on give the reset values, and every later core reset
  // must bring the same values back.
  task automatic read_reset_values(input bit compare);
    logic [31:0] value;
    for (int which = 0; which < 2; which++) begin
      ring_read(sweep_node(which), sweep_addr[which], value);
      if (compare && (value & sweep_fields[which]) !== (sweep_reset[which] & sweep_fields[which]))
        fail($sformatf("node %0d address %02h reads %08h after a core reset, %08h after power-on",
                       sweep_node(which), sweep_addr[which], value, sweep_reset[which]));
      sweep_reset[which] = value;
      ring_read(sweep_node(which), source_addr[which], value);
      if (compare && (value & source_fields[which]) !== (source_reset[which] & source_fields[which]))
        fail($sformatf("node %0d address %02h reads %08h after a core reset, %08h after power-on",
                       sweep_node(which), source_addr[which], value, source_reset[which]));
      source_reset[which] = value;
    end
  endtask

  // After a core reset every path of the case must read disabled.
  task automatic check_disabled();
    logic [31:0] value;
    for (int path = 0; path < 16; path++) begin
      if (path_on[path]) begin
        ring_read(3'd0, 8'(8 * path + 2), value);
        if (value[0] !== 1'b0)
          fail($sformatf("path %0d PATH_CTRL.EN set after a core reset", path));
      end
      if (codeword_on[path]) begin
        ring_read(3'(path / 4 + 1), 8'(8 * (path % 4)), value);
        if (value[16] !== 1'b0)
          fail($sformatf("path %0d CW_CFG.EN set after a core reset", path));
      end
    end
  endtask

  // A core reset clears the block counter and change flags of every path, at power-on too.
  task automatic check_status_cleared();
    logic [31:0] value;
    for (int path = 0; path < 16; path++) begin
      ring_read(3'd0, 8'(8 * path + 3), value);
      if (value[17:0] !== 18'd0)
        fail($sformatf("path %0d PATH_STAT %08h after a core reset", path, value));
    end
  endtask

  task automatic apply_packet(input logic [47:0] packet);
    logic [31:0] value;
    if (packet[47:44] == 4'h1)
      ring_write(packet[42:40], packet[39:32], packet[31:0]);
    else
      ring_read(packet[42:40], packet[39:32], value);
  endtask

  task automatic configure();
    for (int index = 0; index < packet_total; index++)
      apply_packet(ring_packets[index]);
  endtask

  // Counters must read exactly what the reference model counted for the case.
  task automatic check_counters();
    logic [31:0] codewords;
    logic [31:0] located;
    logic [31:0] failed;
    logic [47:0] expected;
    logic [2:0] node;
    logic [7:0] base;
    for (int path = 0; path < 16; path++) begin
      if (!codeword_on[path])
        continue;
      node = 3'(path / 4 + 1);
      base = 8'(8 * (path % 4));
      ring_read(node, base + 8'd1, codewords);
      ring_read(node, base + 8'd2, located);
      ring_read(node, base + 8'd3, failed);
      expected = expected_counters[path];
      if (verbose)
        $display("path %0d counters: %0d codewords, %0d errors, %0d failed", path,
                 codewords[15:0], located[15:0], failed[15:0]);
      if ({codewords[15:0], located[15:0], failed[15:0]} !== expected)
        fail($sformatf("path %0d CW_COUNT %0d ERR_COUNT %0d FAIL_COUNT %0d, the model counts %0d, %0d and %0d",
                       path, codewords[15:0], located[15:0], failed[15:0], expected[47:32], expected[31:16],
                       expected[15:0]));
    end
  endtask

  // After the run no path is armed or draining. Without a depth change a path's block
  // counter is its input bytes over I, and a change restarts the counter.
  task automatic check_path_status();
    logic [31:0] value;
    int blocks;
    for (int path = 0; path < 16; path++) begin
      if (!path_on[path] || interleaving[path] == 0)
        continue;
      ring_read(3'd0, 8'(8 * path + 3), value);
      blocks = 4 * tag_beats[path] / interleaving[path];
      if (value[17:16] !== 2'b00)
        fail($sformatf("path %0d PATH_STAT %08h, still armed or draining", path, value));
      if (event_total == 0 && value[15:0] !== 16'(blocks))
        fail($sformatf("path %0d PATH_STAT %08h, expected block counter %0d", path, value, blocks));
    end
    ring_read(3'd0, 8'h81, value);
    if (value[16] !== 1'b0)
      fail($sformatf("RCFG_ARM %08h still armed after the run", value));
  endtask

  // traffic
  bit poll_enable = 1'b0;
  int poll_turn = 0;
  logic [15:0] poll_seen [64] = '{default: '0};
  int event_next = 0;

  task automatic restart_traffic();
    feeding = 1'b0;
    for (int tag = 0; tag < 16; tag++)
      out_index[tag] = 0;
    poll_seen = '{default: '0};
    part_window_bytes = '{default: 0};
    out_received = 0;
    in_next = 0;
    in_bytes = 0;
    stall_cycles_seen = 0;
    event_next = 0;
    in_stop = event_total > 0 ? int'(events[0][79:48]) : in_total;
    in_window_first = in_total / 8;
    in_window_last = in_total * 7 / 8;
    out_window_first = out_total / 8;
    out_window_last = out_total * 7 / 8;
    last_progress = cycle;
    feeding = 1'b1;
  endtask

  function automatic bit traffic_done();
    if (in_next < in_total)
      return 1'b0;
    for (int tag = 0; tag < 16; tag++)
      if (out_index[tag] < out_count[tag])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_stall();
    fail($sformatf("no progress for %0d cycles: input beat %0d of %0d", STALL_CYCLES, in_next, in_total));
    for (int tag = 0; tag < 16; tag++)
      if (out_count[tag] != 0)
        $display("  path %0d: %0d of %0d out beats", tag, out_index[tag], out_count[tag]);
    finish_run();
  endtask

  // Counters only grow while a path runs, so each poll must read at least the last value.
  task automatic poll_counter();
    logic [31:0] value;
    int path;
    int register;
    path = poll_turn % 16;
    register = 1 + (poll_turn / 16) % 3;
    poll_turn++;
    if (!codeword_on[path])
      return;
    ring_read(3'(path / 4 + 1), 8'(8 * (path % 4) + register), value);
    if (value[15:0] < poll_seen[4 * path + register])
      fail($sformatf("path %0d counter %0d fell from %0d to %0d", path, register,
                     poll_seen[4 * path + register], value[15:0]));
    poll_seen[4 * path + register] = value[15:0];
  endtask

  // Events are ring writes sent when the input reaches their beat. The input waits
  // until each one is taken.
  task automatic send_events();
    while (event_next < event_total && in_next >= int'(events[event_next][79:48])) begin
      apply_packet(events[event_next][47:0]);
      event_next++;
      in_stop = event_next < event_total ? int'(events[event_next][79:48]) : in_total;
    end
  endtask

  task automatic wait_traffic(input int stop_beat);
    while (stop_beat < in_total ? in_next < stop_beat : !traffic_done()) begin
      send_events();
      if (poll_enable)
        poll_counter();
      else
        @(posedge core_clk);
      if (cycle - last_progress > STALL_CYCLES)
        report_stall();
    end
  endtask

  task automatic finish_traffic();
    wait_traffic(in_total);
    repeat (400) @(posedge core_clk);
    feeding = 1'b0;
    check_counters();
    check_path_status();
  endtask

  task automatic run_case();
    restart_traffic();
    finish_traffic();
  endtask

  task automatic print_rates(input bit figure);
    longint in_rate;
    longint out_rate;
    longint in_model;
    longint out_model;
    if (in_window_end <= in_window_start || out_window_end <= out_window_start) begin
      fail("throughput window is empty");
      return;
    end
    in_rate = 4 * longint'(in_window_last - in_window_first) * 1000 / (in_window_end - in_window_start);
    out_rate = 4 * longint'(out_window_last - out_window_first) * 1000 / (out_window_end - out_window_start);
    $display("input over beats %0d to %0d (cycles %0d to %0d): %0d bytes_per_kcycle, in_ready low in %0d cycles",
             in_window_first, in_window_last, in_window_start, in_window_end, in_rate, stall_cycles_seen);
    $display("output over beats %0d to %0d (cycles %0d to %0d): %0d bytes_per_kcycle",
             out_window_first, out_window_last, out_window_start, out_window_end, out_rate);
    for (int part = 0; part < 4; part++)
      $display("  partition %0d: %0d bytes_per_kcycle", part,
               part_window_bytes[part] * 1000 / (out_window_end - out_window_start));
    if (figure)
      $display("FIGURE top_bytes_per_kcycle %0d", out_rate);

    // The model predicts both rates over the same beat windows from the bank stall rule
    // (model/rate.py). Each measured rate must be within 1% of its prediction.
    if (rates_predicted) begin
      in_model = longint'(predicted_rates[0]);
      out_model = longint'(predicted_rates[1]);
      $display("model: %0d bytes_per_kcycle in, %0d out", in_model, out_model);
      if (100 * (in_rate - in_model) > in_model || 100 * (in_model - in_rate) > in_model)
        fail($sformatf("input rate %0d, the model predicts %0d", in_rate, in_model));
      if (100 * (out_rate - out_model) > out_model || 100 * (out_model - out_rate) > out_model)
        fail($sformatf("output rate %0d, the model predicts %0d", out_rate, out_model));
    end
  endtask

  // Resets in the middle of traffic, while a counter read of the last partition is in
  // flight. The host reads the top node in the first ring_clk cycle after the resets end.
  task automatic traffic_reset(input bit core_hit, input bit ring_hit, input bit dmt_hit);
    logic [31:0] answer;
    logic [31:0] first;
    logic [31:0] value;
    bit returned;
    bit ack;
    bit dropped;
    fork
      ring_packet(1'b0, 3'd4, 8'h01, 32'h0, returned, ack, answer);
      begin
        @(negedge ring_clk);
        repeat (5) @(posedge ring_clk);
        #(1.0 + random_below(9 * int'(RING_PERIOD_NS)));
        pulse_resets(core_hit, ring_hit, dmt_hit);
        ring_take(1'b0, 3'd0, TOP_SWEEP_ADDR, 32'h0, first);
      end
    join
    ring_take(1'b0, 3'd0, TOP_SWEEP_ADDR, 32'h0, value);
    for (int node = 0; node < RING_NODES; node++) begin
      ring_dropped(3'(node), dropped);
      if (ring_hit && !dropped)
        fail($sformatf("node %0d DROPPED clear after a ring reset", node));
    end
    if (ring_hit && first !== 32'h0)
      fail($sformatf("first read after a ring reset answered %08h, not 0", first));
    if (core_hit && (value & TOP_SWEEP_FIELDS) !== (sweep_reset[0] & TOP_SWEEP_FIELDS))
      fail($sformatf("RCFG_CFG reads %08h after a core reset, expected %08h", value, sweep_reset[0]));
  endtask

  // One step of the reset sweep on one node: a write (or a read) is taken and the
  // resets hit offset_ns after the ring_clk edge at which that node captures it (node n
  // is stage n+1 of the ring). The host accesses the node
  // in the first ring_clk cycle after the resets end.
  int sweep_cut = 0;
  int sweep_done = 0;

  task automatic sweep_step(input int which, input bit core_hit, input bit ring_hit, input bit dmt_hit,
                            input bit read_kind, input real offset_ns);
    logic [2:0] node;
    logic [31:0] previous;
    logic [31:0] answer;
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] core_value;
    logic [31:0] fields;
    bit returned;
    bit ack;
    bit dropped;
    bit again;
    bit known;
    bit finished;
    real cut_ns;
    string where;
    node = sweep_node(which);
    fields = sweep_fields[which];
    where = core_hit && ring_hit ? "all resets" : core_hit ? "core reset" : ring_hit ? "ring reset" : "tone reset";
    where = $sformatf("node %0d, %s %0.1f ns into a %s", node, where, offset_ns, read_kind ? "read" : "write");

    // setup
    ring_write(node, sweep_addr[which], sweep_old[which]);
    ring_write(node, source_addr[which], source_value[which]);
    ring_read(node, sweep_addr[which], previous);
    ring_dropped(node, dropped);
    ring_wait(10);

    fork
      if (read_kind)
        ring_packet(1'b0, node, source_addr[which], 32'h0, returned, ack, answer);
      else
        ring_packet(1'b1, node, sweep_addr[which], sweep_new[which], returned, ack, answer);
      begin
        @(negedge ring_clk);
        repeat (int'(node) + 1) @(posedge ring_clk);
        #(offset_ns);
        pulse_resets(core_hit, ring_hit, dmt_hit);
        ring_take(1'b0, node, sweep_addr[which], 32'h0, first);
      end
    join
    ring_take(1'b0, node, sweep_addr[which], 32'h0, value);
    ring_dropped(node, dropped);
    ring_dropped(node, again);

    if (returned && !ack)
      fail({where, ": an idle node refused the packet"});
    if (returned && ack && read_kind && answer !== previous)
      fail($sformatf("%s: read answered %08h, the previous read fetched %08h", where, answer, previous));
    if (ring_hit && first !== 32'h0)
      fail($sformatf("%s: first read after a ring reset answered %08h, not 0", where, first));
    if (again)
      fail({where, ": DROPPED still set after it was read"});

    // A ring reset always leaves DROPPED set, so whether the transfer finished follows
    // from the offset alone: it cannot have finished within 1.5 cycles of the clock that
    // is reset, and it has finished after nine ring_clk cycles. A core reset alone
    // leaves DROPPED set exactly when the transfer was cut, and a tone reset never.
    cut_ns = ring_hit ? 1.5 * RING_PERIOD_NS : 1.5 * core_period_ns;
    known = offset_ns < cut_ns || offset_ns > 9 * RING_PERIOD_NS || !ring_hit;
    finished = offset_ns > 9 * RING_PERIOD_NS || !core_hit && !ring_hit
               || (core_hit && !ring_hit && offset_ns >= cut_ns && !dropped);
    if (ring_hit && !dropped)
      fail({where, ": DROPPED clear after a ring reset"});
    if (core_hit && !ring_hit && offset_ns < cut_ns && !dropped)
      fail({where, ": transfer cannot have finished, DROPPED is clear"});
    if (core_hit && !ring_hit && offset_ns > 9 * RING_PERIOD_NS && dropped)
      fail({where, ": transfer had finished, DROPPED is set"});
    if (!core_hit && !ring_hit && dropped)
      fail({where, ": DROPPED is set"});
    if (known && finished)
      sweep_done++;
    else if (known)
      sweep_cut++;

    core_value = core_hit ? sweep_reset[which] : sweep_old[which];
    if (read_kind) begin
      if (!ring_hit && known && !finished && first !== previous)
        fail($sformatf("%s: dropped read left %08h, expected the old read data %08h", where, first, previous));
      if (!ring_hit && known && finished && (first & source_fields[which]) !== source_value[which])
        fail($sformatf("%s: finished read left %08h, expected %08h", where, first, source_value[which]));
      if ((value & fields) !== (core_value & fields))
        fail($sformatf("%s: register reads %08h, expected %08h", where, value, core_value));
    end else begin
      value = value & fields;
      if (value !== (core_value & fields) && value !== sweep_new[which])
        fail($sformatf("%s: register reads %08h, neither %08h nor %08h", where, value, core_value,
                       sweep_new[which]));
      if (known && finished && value !== (core_hit ? sweep_reset[which] & fields : sweep_new[which]))
        fail($sformatf("%s: transfer finished but the register reads %08h", where, value));
    end
  endtask

  // The top node is swept in every core_clk cycle of a transfer, the last partition's
  // node in every fourth.
  task automatic sweep(input bit core_hit, input bit ring_hit, input bit dmt_hit);
    real offset_ns;
    int count;
    sweep_cut = 0;
    sweep_done = 0;
    count = 0;
    for (int step = 0; 1.0 + step * core_period_ns <= 10 * RING_PERIOD_NS; step++) begin
      offset_ns = 1.0 + step * core_period_ns;
      for (int which = 0; which < 2; which++) begin
        if (which == 1 && step % 4 != 0)
          continue;
        sweep_step(which, core_hit, ring_hit, dmt_hit, 1'b0, offset_ns);
        sweep_step(which, core_hit, ring_hit, dmt_hit, 1'b1, offset_ns);
        count++;
      end
    end
    $display("reset sweep: %0d steps, %0d transfers dropped, %0d finished", count, sweep_cut, sweep_done);
    if ((core_hit || ring_hit) && (sweep_cut == 0 || sweep_done == 0))
      fail("reset sweep did not see both outcomes");
  endtask

  // ring rules: a packet for no node, and a packet to a busy node
  task automatic check_ring_rules();
    logic [31:0] value;
    logic [31:0] answer;
    bit returned [2];
    bit ack [2];
    logic [31:0] data [2];
    bit dropped;

    ring_packet(1'b1, 3'd5, TOP_SWEEP_ADDR, TOP_SWEEP_OLD, returned[0], ack[0], answer);
    if (!returned[0])
      fail("packet for no node did not come back");
    ring_read(3'd0, TOP_SWEEP_ADDR, value);
    if ((value & TOP_SWEEP_FIELDS) !== (sweep_reset[0] & TOP_SWEEP_FIELDS))
      fail("packet for no node changed RCFG_CFG");

    // Two writes in consecutive ring_clk cycles to the top node: the second finds the
    // mailbox busy, because no transfer ends within one ring_clk cycle.
    ring_wait(10);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_node = 3'd0;
    ring_in_addr = TOP_SWEEP_ADDR;
    ring_in_data = TOP_SWEEP_OLD;
    for (int edge_count = 1; edge_count <= RING_STAGES + 1; edge_count++) begin
      @(negedge ring_clk);
      if (edge_count == RING_STAGES || edge_count == RING_STAGES + 1) begin
        returned[edge_count - RING_STAGES] = ring_out_valid;
        ack[edge_count - RING_STAGES] = ring_out_ack;
        data[edge_count - RING_STAGES] = ring_out_data;
      end
      if (edge_count == 1) begin
        ring_in_addr = source_addr[0];
        ring_in_data = TOP_SOURCE_VALUE;
      end
      if (edge_count == 2)
        ring_in_valid = 1'b0;
    end
    if (!returned[0] || !ack[0])
      fail("first of two packets not accepted");
    if (!returned[1] || ack[1] || data[1] !== TOP_SOURCE_VALUE)
      fail("packet to a busy node not passed on unchanged with ack 0");
    ring_write(3'd0, source_addr[0], TOP_SOURCE_VALUE);
    ring_read(3'd0, TOP_SWEEP_ADDR, value);
    if ((value & TOP_SWEEP_FIELDS) !== TOP_SWEEP_OLD)
      fail($sformatf("first write lost, RCFG_CFG reads %08h", value));
    ring_read(3'd0, source_addr[0], value);
    if ((value & TOP_SOURCE_FIELDS) !== TOP_SOURCE_VALUE)
      fail($sformatf("retried write lost, PATH_BASE reads %08h", value));
    ring_write(3'd0, TOP_SWEEP_ADDR, sweep_reset[0]);
    ring_write(3'd0, source_addr[0], source_reset[0]);

    // NODE_STAT takes no write
    ring_wait(10);
    ring_packet(1'b1, 3'd0, 8'hff, 32'hffff_ffff, returned[0], ack[0], answer);
    if (!returned[0] || !ack[0])
      fail("write to NODE_STAT not acknowledged");

    for (int node = 0; node < RING_NODES; node++) begin
      ring_dropped(3'(node), dropped);
      if (dropped)
        fail($sformatf("node %0d DROPPED set with no reset", node));
    end
  endtask

  // Arm rules of a depth change. An arm with no RCFG_CFG write since the core reset is
  // ignored, and so is a second arm while one is armed. The change goes to a path that
  // the case leaves off, and a core reset then clears it before any traffic.
  localparam logic [7:0] RCFG_CFG_ADDR = 8'h80;
  localparam logic [7:0] RCFG_ARM_ADDR = 8'h81;

  task automatic check_arm_rules();
    logic [31:0] value;
    logic [3:0] path;
    path = source_addr[0][6:3];

    // no RCFG_CFG yet
    ring_write(3'd0, RCFG_ARM_ADDR, 32'h0000_0123);
    ring_read(3'd0, RCFG_ARM_ADDR, value);
    if (value[16:0] !== 17'h0)
      fail($sformatf("RCFG_ARM reads %08h after an arm with no RCFG_CFG since power-on", value));

    // first arm taken, second ignored
    ring_write(3'd0, RCFG_CFG_ADDR, {24'h0000_01, 4'h0, path});
    ring_write(3'd0, RCFG_ARM_ADDR, 32'h0000_0345);
    ring_read(3'd0, RCFG_ARM_ADDR, value);
    if (value[16:0] !== 17'h1_0345)
      fail($sformatf("RCFG_ARM reads %08h after an arm for block 0345", value));
    ring_write(3'd0, RCFG_ARM_ADDR, 32'h0000_0a0a);
    ring_read(3'd0, RCFG_ARM_ADDR, value);
    if (value[16:0] !== 17'h1_0345)
      fail($sformatf("RCFG_ARM reads %08h after a second arm, expected the first block 0345", value));
    ring_read(3'd0, 8'(8 * path + 3), value);
    if (value[17:16] !== 2'b01)
      fail($sformatf("path %0d PATH_STAT %08h while its change is armed", path, value));

    // core reset clears the change and the RCFG_CFG write
    ring_wait(10);
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_core_live();
    ring_read(3'd0, RCFG_ARM_ADDR, value);
    if (value[16:0] !== 17'h0)
      fail($sformatf("RCFG_ARM reads %08h after a core reset", value));
    ring_write(3'd0, RCFG_ARM_ADDR, 32'h0000_0456);
    ring_read(3'd0, RCFG_ARM_ADDR, value);
    if (value[16:0] !== 17'h0)
      fail($sformatf("RCFG_ARM reads %08h after an arm with no RCFG_CFG since the core reset", value));
  endtask

  // A path of the second partition that the case leaves off is cleared in mid-codeword.
  // We take the highest free one, because the close request of path 3 passes every stage
  // of the byte serializer's priority pick.
  // Whatever leaves for the cut codeword is not checked, but after EN rises again the path
  // must decode the two DEGREE_IN codewords from a fresh start.
  bit closing = 1'b0;
  int close_tag = -1;

  task automatic send_beats(input int tag, input int count, input logic [31:0] words [DEGREE_IN_BEATS]);
    for (int index = 0; index < count; index++)
      in_beats[in_total + index] = {4'(tag), words[index]};
    in_total += count;
    tag_beats[tag] += count;
    in_stop = in_total;
    feeding = 1'b1;
    while (in_next < in_total)
      @(posedge core_clk);
  endtask

  task automatic check_close();
    logic [7:0] local_addr;
    for (int tag = 4; tag < 8; tag++)
      if (!path_on[tag] && interleaving[tag] == 0 && !codeword_on[tag] && tag_beats[tag] == 0
          && out_count[tag] == 0)
        close_tag = tag;
    if (close_tag < 0 || in_total + 1 + DEGREE_IN_BEATS > MAX_IN_BEATS
        || out_total + DEGREE_OUT_BEATS > MAX_OUT_BEATS)
      return;
    local_addr = 8'(8 * (close_tag % 4));
    ring_write(3'd0, 8'(8 * close_tag), 32'h0000_0101);
    ring_write(3'd0, 8'(8 * close_tag + 1), 32'h0);
    ring_write(3'd2, local_addr, 32'h0001_020a);
    ring_write(3'd0, 8'(8 * close_tag + 2), 32'h1);

    // four bytes into a codeword, then EN off and on again
    closing = 1'b1;
    send_beats(close_tag, 1, DEGREE_IN);
    repeat (300) @(posedge core_clk);
    ring_write(3'd2, local_addr, 32'h0000_020a);
    ring_wait(10);
    repeat (300) @(posedge core_clk);
    closing = 1'b0;
    ring_write(3'd2, local_addr, 32'h0001_020a);

    for (int index = 0; index < DEGREE_OUT_BEATS; index++)
      out_beats[out_total + index] = {4'(close_tag), DEGREE_OUT[index]};
    out_base[close_tag] = out_total;
    out_count[close_tag] = DEGREE_OUT_BEATS;
    out_index[close_tag] = 0;
    out_total += DEGREE_OUT_BEATS;
    send_beats(close_tag, DEGREE_IN_BEATS, DEGREE_IN);
    last_progress = cycle;
    wait_traffic(in_total);
    feeding = 1'b0;
    $display("path %0d decoded again after EN was cleared in mid-codeword", close_tag);
  endtask

  // PATH_CTRL.EN acts on a beat as in_ready takes it. With out_ready held at 0, a path of
  // partition 2 (fill) uses up its partition's credits while a path of partition 1 (turn)
  // sends in turn with it, so the last beats taken wait in the input register and its skid
  // entry while the host writes EN of the turn path. Both pass straight through and send the
  // DEGREE_IN codewords over and over. The turn path's block counter then shows which beat
  // took the restart.
  localparam int HOLD_TURNS = 2000;
  localparam int STILL_CYCLES = 200;

  int fill_tag = -1;
  int turn_tag = -1;
  int fill_sent = 0;
  int turn_sent = 0;
  int fill_end = 0;
  int turn_end = 0;
  int turn_rise = 0;

  task automatic send_degree_beat(input int tag, inout int sent);
    logic [31:0] word [DEGREE_IN_BEATS];
    word[0] = DEGREE_IN[sent % DEGREE_IN_BEATS];
    send_beats(tag, 1, word);
    sent++;
  endtask

  task automatic expect_degree(input int tag, input int pairs);
    if (out_total + pairs * DEGREE_OUT_BEATS > MAX_OUT_BEATS) begin
      fail("more out beats than the bench holds");
      finish_run();
    end
    for (int index = 0; index < pairs * DEGREE_OUT_BEATS; index++)
      out_beats[out_total + index] = {4'(tag), DEGREE_OUT[index % DEGREE_OUT_BEATS]};
    out_base[tag] = out_total;
    out_count[tag] = pairs * DEGREE_OUT_BEATS;
    out_index[tag] = 0;
    out_total += pairs * DEGREE_OUT_BEATS;
  endtask

  // The two paths send in turn until in_ready stays low. While the turn path's EN is 0 it
  // sends random words, which must all be dropped.
  task automatic hold_input(input bit turn_enabled);
    logic [31:0] junk [DEGREE_IN_BEATS];
    bit still;
    ready_hold = 1'b1;
    still = 1'b0;
    for (int turn = 0; !still; turn++) begin
      if (turn == HOLD_TURNS) begin
        fail("the input never stood still behind the held output");
        finish_run();
      end
      if (turn % 2 == 0) begin
        send_degree_beat(fill_tag, fill_sent);
      end else if (turn_enabled) begin
        send_degree_beat(turn_tag, turn_sent);
      end else begin
        junk[0] = random_word();
        send_beats(turn_tag, 1, junk);
      end
      repeat (2) @(posedge core_clk);
      for (int wait_cycle = 0; wait_cycle < STILL_CYCLES && !in_ready; wait_cycle++)
        @(posedge core_clk);
      still = !in_ready;
    end
  endtask

  // Both paths will complete their codeword pairs, the turn path with at least one beat
  // more, and the out beats are expected before the output runs again.
  task automatic expect_pairs();
    int fill_first;
    int turn_first;
    fill_first = fill_end;
    turn_first = turn_end;
    fill_end = (fill_sent + DEGREE_IN_BEATS - 1) / DEGREE_IN_BEATS * DEGREE_IN_BEATS;
    turn_end = (turn_sent / DEGREE_IN_BEATS + 1) * DEGREE_IN_BEATS;
    expect_degree(fill_tag, (fill_end - fill_first) / DEGREE_IN_BEATS);
    expect_degree(turn_tag, (turn_end - turn_first) / DEGREE_IN_BEATS);
  endtask

  task automatic write_turn_enable(input bit enable);
    ring_write(3'd0, 8'(8 * turn_tag + 2), {31'd0, enable});
    turn_rise = turn_sent;
  endtask

  task automatic finish_pairs(input string round);
    logic [31:0] value;
    ready_hold = 1'b0;
    while (fill_sent < fill_end)
      send_degree_beat(fill_tag, fill_sent);
    while (turn_sent < turn_end)
      send_degree_beat(turn_tag, turn_sent);
    last_progress = cycle;
    wait_traffic(in_total);
    ring_read(3'd0, 8'(8 * turn_tag + 3), value);
    if (value[17:0] !== 18'(4 * (turn_end - turn_rise)))
      fail($sformatf("%s: path %0d PATH_STAT %08h, %0d beats taken since EN rose", round, turn_tag, value,
                     turn_end - turn_rise));
  endtask

  // Region move. The turn path runs at I=5, D=7 with its decoder path off and sends random
  // words, and a path of partition 3 (neighbour) holds DEGREE_IN data at the same I and D in
  // its delay lines. A turn beat taken while EN is 1 waits in in_port while the host clears EN
  // and points PATH_BASE at the neighbour's region, and it must be dropped there.
  localparam int MOVE_I = 5;
  localparam int MOVE_D = 7;
  localparam int MOVE_DINV = 3;
  localparam logic [31:0] MOVE_CFG = {8'(MOVE_DINV), 7'd0, 9'(MOVE_D), 8'(MOVE_I)};
  localparam int MOVE_DELAY_BEATS = (MOVE_D - 1) * (MOVE_I - 1) / 4;
  localparam logic [31:0] TURN_BASE = 32'd6000;
  localparam logic [31:0] NEIGHBOUR_BASE = 32'd6100;

  // four line bytes of the DEGREE_IN data interleaved at MOVE_I and MOVE_D, fill as 0
  function automatic logic [31:0] interleaved_word(input int position);
    logic [31:0] word;
    int branch;
    int index;
    word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      branch = MOVE_DINV * ((position + lane) % MOVE_I) % MOVE_I;
      if (position + lane >= MOVE_D * branch) begin
        index = (position + lane - MOVE_D * branch) / MOVE_I * MOVE_I + branch;
        index = index % (4 * DEGREE_IN_BEATS);
        word[8 * lane +: 8] = DEGREE_IN[index / 4][8 * (index % 4) +: 8];
      end
    end
    return word;
  endfunction

  // Beats up to stop, after which the pairs that end below stop - MOVE_DELAY_BEATS are out
  task automatic send_interleaved(input int tag, inout int sent, input int stop);
    logic [31:0] word [DEGREE_IN_BEATS];
    for (; sent < stop; sent++) begin
      word[0] = interleaved_word(4 * sent);
      send_beats(tag, 1, word);
    end
  endtask

  task automatic check_region_move();
    int neighbour_tag;
    int neighbour_sent;
    int turn_line;
    int fill_first;
    logic [2:0] turn_node;
    logic [7:0] turn_local;
    neighbour_tag = -1;
    for (int tag = 12; tag < 16; tag++)
      if (!path_on[tag] && interleaving[tag] == 0 && !codeword_on[tag] && tag_beats[tag] == 0
          && out_count[tag] == 0)
        neighbour_tag = tag;
    if (neighbour_tag < 0) begin
      fail($sformatf("case %s leaves no path free in partition 3", case_name));
      return;
    end

    // turn path at its own region with its decoder path off
    turn_node = 3'(turn_tag / 4 + 1);
    turn_local = 8'(8 * (turn_tag % 4));
    ring_write(turn_node, turn_local, 32'h0000_020a);
    write_turn_enable(1'b0);
    ring_write(3'd0, 8'(8 * turn_tag), MOVE_CFG);
    ring_write(3'd0, 8'(8 * turn_tag + 1), TURN_BASE);
    write_turn_enable(1'b1);

    // neighbour two pairs in
    ring_write(3'd0, 8'(8 * neighbour_tag), MOVE_CFG);
    ring_write(3'd0, 8'(8 * neighbour_tag + 1), NEIGHBOUR_BASE);
    ring_write(3'(neighbour_tag / 4 + 1), 8'(8 * (neighbour_tag % 4)), 32'h0001_020a);
    ring_write(3'd0, 8'(8 * neighbour_tag + 2), 32'h1);
    neighbour_sent = 0;
    expect_degree(neighbour_tag, 2);
    send_interleaved(neighbour_tag, neighbour_sent, 2 * DEGREE_IN_BEATS + MOVE_DELAY_BEATS);
    last_progress = cycle;
    wait_traffic(in_total);

    // the move while a turn beat waits
    hold_input(1'b0);
    fill_first = fill_end;
    fill_end = (fill_sent + DEGREE_IN_BEATS - 1) / DEGREE_IN_BEATS * DEGREE_IN_BEATS;
    expect_degree(fill_tag, (fill_end - fill_first) / DEGREE_IN_BEATS);
    write_turn_enable(1'b0);
    ring_write(3'd0, 8'(8 * turn_tag + 1), NEIGHBOUR_BASE);
    ready_hold = 1'b0;
    repeat (STILL_CYCLES) @(posedge core_clk);

    // back to its own region, and a fresh stream on both paths
    ring_write(3'd0, 8'(8 * turn_tag + 1), TURN_BASE);
    ring_write(turn_node, turn_local, 32'h0001_020a);
    write_turn_enable(1'b1);
    turn_line = 0;
    expect_degree(turn_tag, 2);
    send_interleaved(turn_tag, turn_line, 2 * DEGREE_IN_BEATS + MOVE_DELAY_BEATS);
    expect_degree(neighbour_tag, 2);
    send_interleaved(neighbour_tag, neighbour_sent, 4 * DEGREE_IN_BEATS + MOVE_DELAY_BEATS);
    while (fill_sent < fill_end)
      send_degree_beat(fill_tag, fill_sent);
    last_progress = cycle;
    wait_traffic(in_total);
    $display("path %0d moved onto the region of path %0d with a beat waiting", turn_tag, neighbour_tag);
  endtask

  // Every path in turn as the turn path, at I=1, D=1 with its decoder path off. Its last junk
  // beat waits behind a fill beat while the host clears EN and writes PATH_BASE again, so it
  // must be dropped and PATH_STAT counts only the beats before it.
  task automatic check_path_writes();
    logic [31:0] value;
    int keep_tag;
    int fill_first;
    int taken;
    keep_tag = turn_tag;
    for (int tag = 0; tag < 16; tag++) begin
      if (tag == fill_tag)
        continue;
      turn_tag = tag;
      write_turn_enable(1'b0);
      ring_write(3'd0, 8'(8 * tag), 32'h0000_0101);
      ring_write(3'd0, 8'(8 * tag + 1), 32'h0);
      ring_write(3'(tag / 4 + 1), 8'(8 * (tag % 4)), 32'h0000_020a);
      write_turn_enable(1'b1);

      taken = tag_beats[tag];
      hold_input(1'b0);
      taken = tag_beats[tag] - taken;
      fill_first = fill_end;
      fill_end = (fill_sent + DEGREE_IN_BEATS - 1) / DEGREE_IN_BEATS * DEGREE_IN_BEATS;
      expect_degree(fill_tag, (fill_end - fill_first) / DEGREE_IN_BEATS);
      write_turn_enable(1'b0);
      ring_write(3'd0, 8'(8 * tag + 1), 32'h0);
      ready_hold = 1'b0;
      while (fill_sent < fill_end)
        send_degree_beat(fill_tag, fill_sent);
      last_progress = cycle;
      wait_traffic(in_total);

      ring_read(3'd0, 8'(8 * tag + 3), value);
      if (value[15:0] !== 16'(4 * (taken - 1)))
        fail($sformatf("path %0d: PATH_STAT %08h after PATH_BASE was written with a beat waiting, %0d beats taken",
                       tag, value, taken));
    end
    turn_tag = keep_tag;
    $display("PATH_BASE written with a beat waiting on every path but %0d", fill_tag);
  endtask

  // Results pile up in partition 0. After the case, its DEGREE_IN path (I = 1, D = 1, N = 10,
  // R = 2, a pair of codewords a time) sends the pair over and over while the output is held,
  // until the input stands still, so that its decoder results wait in several of the
  // partition's result slots at once. Once the output runs again, each load must free only its
  // own slot while later results take the free ones, and every pair must come out as
  // DEGREE_OUT.
  // One path sends until the input stands still behind the held output
  task automatic hold_one_path(input int tag, inout int sent);
    bit still;
    ready_hold = 1'b1;
    still = 1'b0;
    for (int turn = 0; !still; turn++) begin
      if (turn == HOLD_TURNS) begin
        fail("the input never stood still behind the held output");
        finish_run();
      end
      send_degree_beat(tag, sent);
      repeat (2) @(posedge core_clk);
      for (int wait_cycle = 0; wait_cycle < STILL_CYCLES && !in_ready; wait_cycle++)
        @(posedge core_clk);
      still = !in_ready;
    end
  endtask

  task automatic check_result_pileup();
    int sent;
    int stop;
    if (degree_path < 0) begin
      fail($sformatf("case %s leaves no path free in partition 0", case_name));
      return;
    end
    sent = 0;
    hold_one_path(degree_path, sent);
    stop = (sent + DEGREE_IN_BEATS - 1) / DEGREE_IN_BEATS * DEGREE_IN_BEATS;
    expect_degree(degree_path, stop / DEGREE_IN_BEATS);
    ready_hold = 1'b0;
    while (sent < stop)
      send_degree_beat(degree_path, sent);
    last_progress = cycle;
    wait_traffic(in_total);
    $display("path %0d: %0d pairs decoded after the output was held with the input standing still",
             degree_path, stop / DEGREE_IN_BEATS);
  endtask

  // Restart of a beat that waits while EN changes twice. The turn path runs the DEGREE_IN data
  // interleaved at MOVE_I and MOVE_D with its decoder on. The fill path, now at N = 4 and R = 0
  // so that each of its beats is one codeword and one out beat, stops the input behind the held
  // output. One cycle of out_ready then frees room for one fill beat, the turn beat is taken
  // behind it, and it waits while the host writes EN. Each turn stream sends 6 + 5k beats, so
  // that its delivered bytes end on a pair, and the transmitter starts a fresh interleaver at
  // each restart.
  localparam int WAIT_STREAM_BEATS = 2 * DEGREE_IN_BEATS + MOVE_DELAY_BEATS;

  int short_sent = 0;

  function automatic logic [31:0] short_word(input int index);
    return 32'h5a00_0000 | 32'(index);
  endfunction

  task automatic hold_short_path();
    logic [31:0] word [DEGREE_IN_BEATS];
    int first;
    bit still;
    first = short_sent;
    ready_hold = 1'b1;
    still = 1'b0;
    for (int turn = 0; !still; turn++) begin
      if (turn == HOLD_TURNS) begin
        fail("the input never stood still behind the held output");
        finish_run();
      end
      word[0] = short_word(short_sent);
      send_beats(fill_tag, 1, word);
      short_sent++;
      repeat (2) @(posedge core_clk);
      for (int wait_cycle = 0; wait_cycle < STILL_CYCLES && !in_ready; wait_cycle++)
        @(posedge core_clk);
      still = !in_ready;
    end
    if (out_total + short_sent - first > MAX_OUT_BEATS) begin
      fail("more out beats than the bench holds");
      finish_run();
    end
    for (int index = first; index < short_sent; index++)
      out_beats[out_total + index - first] = {4'(fill_tag), 4'h8, 8'h00, short_word(index)};
    out_base[fill_tag] = out_total;
    out_count[fill_tag] = short_sent - first;
    out_index[fill_tag] = 0;
    out_total += short_sent - first;
  endtask

  task automatic let_one_beat_in(input int tag, inout int line);
    logic [31:0] word [DEGREE_IN_BEATS];
    hold_short_path();
    ready_hold = 1'b0;
    @(posedge core_clk);
    ready_hold = 1'b1;
    for (int wait_cycle = 0; !in_ready; wait_cycle++) begin
      if (wait_cycle == STILL_CYCLES) begin
        fail("in_ready stayed low after one cycle of out_ready");
        finish_run();
      end
      @(posedge core_clk);
    end
    word[0] = interleaved_word(4 * line);
    send_beats(tag, 1, word);
    line++;
    repeat (4) @(posedge core_clk);
    if (in_ready)
      fail("the turn beat did not wait behind a fill beat after one cycle of out_ready");
  endtask

  task automatic check_restart_waits();
    int line;
    logic [2:0] turn_node;
    logic [7:0] turn_local;
    ring_write(3'(fill_tag / 4 + 1), 8'(8 * (fill_tag % 4)), 32'h0000_020a);
    ring_write(3'(fill_tag / 4 + 1), 8'(8 * (fill_tag % 4)), 32'h0001_0004);
    turn_node = 3'(turn_tag / 4 + 1);
    turn_local = 8'(8 * (turn_tag % 4));
    write_turn_enable(1'b0);
    ring_write(3'd0, 8'(8 * turn_tag), MOVE_CFG);
    ring_write(3'd0, 8'(8 * turn_tag + 1), TURN_BASE);
    ring_write(turn_node, turn_local, 32'h0001_020a);
    write_turn_enable(1'b1);

    // EN falls, rises and falls while a beat of the running stream waits
    expect_degree(turn_tag, 4);
    line = 0;
    send_interleaved(turn_tag, line, WAIT_STREAM_BEATS - 1);
    repeat (STILL_CYCLES) @(posedge core_clk);
    let_one_beat_in(turn_tag, line);
    write_turn_enable(1'b0);
    write_turn_enable(1'b1);
    write_turn_enable(1'b0);
    ready_hold = 1'b0;
    repeat (STILL_CYCLES) @(posedge core_clk);
    write_turn_enable(1'b1);
    line = 0;
    send_interleaved(turn_tag, line, WAIT_STREAM_BEATS);
    last_progress = cycle;
    wait_traffic(in_total);
    $display("path %0d: a beat taken before EN fell, rose and fell kept its stream", turn_tag);

    // the first beat after a rise waits while EN falls and rises again
    write_turn_enable(1'b0);
    write_turn_enable(1'b1);
    expect_degree(turn_tag, 2);
    line = 0;
    let_one_beat_in(turn_tag, line);
    write_turn_enable(1'b0);
    write_turn_enable(1'b1);
    ready_hold = 1'b0;
    line = 0;
    send_interleaved(turn_tag, line, WAIT_STREAM_BEATS);
    last_progress = cycle;
    wait_traffic(in_total);
    $display("path %0d: the first beat after a rise restarted once more after a second rise", turn_tag);
  endtask

  task automatic check_enable_take();
    for (int tag = 4; tag < 12; tag++)
      if (tag != close_tag && !path_on[tag] && interleaving[tag] == 0 && !codeword_on[tag] && tag_beats[tag] == 0
          && out_count[tag] == 0) begin
        if (tag < 8)
          turn_tag = tag;
        else
          fill_tag = tag;
      end
    if (turn_tag < 0 || fill_tag < 0) begin
      fail($sformatf("case %s leaves no path free in partitions 1 and 2", case_name));
      return;
    end
    for (int which = 0; which < 2; which++) begin
      int tag;
      tag = which == 0 ? fill_tag : turn_tag;
      ring_write(3'd0, 8'(8 * tag), 32'h0000_0101);
      ring_write(3'd0, 8'(8 * tag + 1), 32'h0);
      ring_write(3'(tag / 4 + 1), 8'(8 * (tag % 4)), 32'h0001_020a);
    end
    ring_write(3'd0, 8'(8 * fill_tag + 2), 32'h1);

    // taken while EN is 0 and still waiting when EN rises: dropped
    hold_input(1'b0);
    expect_pairs();
    write_turn_enable(1'b1);
    finish_pairs("beat taken while EN was 0");

    // taken while EN is 1 and leaving while EN is 0: decoded
    hold_input(1'b1);
    expect_pairs();
    write_turn_enable(1'b0);
    ready_hold = 1'b0;
    repeat (STILL_CYCLES) @(posedge core_clk);
    write_turn_enable(1'b1);
    finish_pairs("beat taken before EN fell");

    // taken while EN is 1 and still waiting when EN falls and rises: decoded, and the restart
    // waits for the first beat taken after the rise
    hold_input(1'b1);
    expect_pairs();
    write_turn_enable(1'b0);
    write_turn_enable(1'b1);
    finish_pairs("beat taken before EN fell and rose");

    // taken while EN is 1 and still waiting when PATH_BASE moves the path: dropped
    check_region_move();
    check_path_writes();
    check_restart_waits();
    $display("paths %0d and %0d: EN applied as beats are taken (%0d and %0d beats)", turn_tag, fill_tag,
             turn_sent, fill_sent);
  endtask

  // Test mode. Every tree runs on scan_clk and every reset synchronizer passes its raw
  // reset, while the functional clocks keep their own waveforms. We check the outputs that
  // no clock gate feeds (ring stages, tone stages, in_ready and the reset values) against a
  // copy clocked by scan_clk alone and reset by the raw pins. A short stream through the
  // core domain follows at the end.
  localparam int SCAN_PAUSE_PERIODS = 12;
  localparam int WATCHED_BITS = $bits(ring_fields_t) + 96 + 2 + 48 + 20;

  bit scan_judged = 1'b0;
  realtime reset_fall_ns = -1.0;
  int core_release_edges = 0;
  int dmt_release_edges = 0;
  int ring_release_edges = 0;
  int scan_compared = 0;
  int stat_node_next = -1;

  ring_fields_t scan_ring [RING_STAGES];
  logic scan_dropped [RING_NODES];
  logic [95:0] scan_north = '0;
  logic [95:0] scan_south = '0;
  logic scan_in_ready = 1'b0;

  // copy of the ring stages, NODE_STAT reads included
  always @(posedge scan_clk or negedge ring_rst_n) begin
    ring_fields_t packet;
    if (!ring_rst_n) begin
      for (int stage = 0; stage < RING_STAGES; stage++)
        scan_ring[stage] <= '0;
      for (int node = 0; node < RING_NODES; node++)
        scan_dropped[node] <= 1'b1;
      ring_release_edges <= 0;
    end else begin
      for (int stage = 0; stage < RING_STAGES; stage++) begin
        packet = stage == 0 ? {ring_in_valid, ring_in_write, ring_in_ack, ring_in_node, ring_in_addr, ring_in_data}
                            : scan_ring[stage - 1];
        if (stage < RING_NODES) begin
          if (packet.valid && packet.node == 3'd0 && packet.addr == 8'hff) begin
            packet.ack = 1'b1;
            if (!packet.write) begin
              packet.data = {31'd0, scan_dropped[stage]};
              scan_dropped[stage] <= 1'b0;
            end
          end
          packet.node = packet.node - 3'd1;
        end
        scan_ring[stage] <= packet;
      end
      ring_release_edges <= ring_release_edges + 1;
    end
  end

  // copy of the tone stages
  always @(posedge scan_clk or negedge dmt_rst_n) begin
    if (!dmt_rst_n) begin
      scan_north <= '0;
      scan_south <= '0;
      dmt_release_edges <= 0;
    end else begin
      scan_north <= tone_in;
      scan_south <= scan_north;
      dmt_release_edges <= dmt_release_edges + 1;
    end
  end

  // in_ready rises at the first edge out of reset while no beat is offered
  always @(posedge scan_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_in_ready <= 1'b0;
      core_release_edges <= 0;
    end else begin
      scan_in_ready <= 1'b1;
      core_release_edges <= core_release_edges + 1;
    end
  end

  // Inputs change on the falling edge of scan_clk. Until the traffic at the end, ring_in
  // carries no valid packet except the NODE_STAT reads of the run, because the copy holds no
  // core register.
  always @(negedge scan_clk) begin
    logic [31:0] junk;
    if (scan_clock_run)
      tone_in <= {random_word(), random_word(), random_word()};
    if (scan_clock_run && !scan_host) begin
      junk = random_word();
      ring_in_valid <= stat_node_next >= 0;
      ring_in_write <= stat_node_next >= 0 ? 1'b0 : junk[0];
      ring_in_ack <= junk[1];
      ring_in_node <= stat_node_next >= 0 ? 3'(stat_node_next) : junk[4:2];
      ring_in_addr <= stat_node_next >= 0 ? 8'hff : junk[15:8];
      ring_in_data <= random_word();
      stat_node_next = -1;
    end
  end

  // Compare after every scan_clk rising edge. The traffic at the end is checked by its own
  // tasks, and only the ring, tone and handshake outputs are compared meanwhile. On a stitched
  // netlist scan_out carries the chains' last flops, so only the steps in which it changes are
  // judged (below).
  always @(negedge scan_clk) begin
    if (scan_clock_run && scan_judged) begin
      scan_compared++;
      if (!scan_host && ring_seen !== scan_ring[RING_STAGES - 1])
        fail($sformatf("scan_clk edge %0d after the ring reset: ring_out_* %012h, expected %012h",
                       ring_release_edges, ring_seen, scan_ring[RING_STAGES - 1]));
      if (tone_out !== scan_south)
        fail($sformatf("scan_clk edge %0d after the tone reset: tone_out %024h, expected %024h",
                       dmt_release_edges, tone_out, scan_south));
      else
        tone_checked++;
      if (!scan_host && in_ready !== scan_in_ready)
        fail($sformatf("scan_clk edge %0d after the core reset: in_ready %b, expected %b",
                       core_release_edges, in_ready, scan_in_ready));
      if (!scan_host && out_valid !== 1'b0)
        fail($sformatf("out_valid %b in test mode with no beat sent", out_valid));
    end
  end

  // A watched output may change only in the step of a scan_clk rising edge or of a reset
  // assertion, so an edge of a functional clock moves none of them.
  wire [WATCHED_BITS - 1:0] scan_watched = {ring_seen, tone_out, in_ready, out_valid, out_tag, out_last,
                                            out_status, out_data, scan_out};

  always @(scan_watched)
    if (scan_clock_run && scan_judged && $realtime != scan_rise_ns && $realtime != reset_fall_ns)
      fail($sformatf("outputs changed at %0.3f ns, the last scan_clk rising edge was at %0.3f ns",
                     $realtime, scan_rise_ns));

  // Resets assert 7 ns after a falling edge of scan_clk and release 5 ns after one.
  task automatic scan_assert(input bit core, input bit dmt, input bit ring);
    @(negedge scan_clk);
    #(7.0);
    reset_fall_ns = $realtime;
    if (core)
      core_rst_n = 1'b0;
    if (dmt)
      dmt_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
  endtask

  task automatic scan_release(input bit core, input bit dmt, input bit ring);
    @(negedge scan_clk);
    #(5.0);
    if (core)
      core_rst_n = 1'b1;
    if (dmt)
      dmt_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // one NODE_STAT read of every node, answered from the ring side
  task automatic scan_stat_reads(input logic [31:0] expected);
    for (int node = 0; node < RING_NODES; node++) begin
      @(posedge scan_clk);
      stat_node_next = node;
      repeat (RING_STAGES + 1) @(negedge scan_clk);
      if (ring_out_valid !== 1'b1 || ring_out_ack !== 1'b1 || ring_out_data !== expected)
        fail($sformatf("NODE_STAT read of node %0d came back valid %b ack %b data %08h, expected %08h",
                       node, ring_out_valid, ring_out_ack, ring_out_data, expected));
    end
  endtask

  // scan_clk is held low while the functional clocks run and the inputs change on their edges
  task automatic hold_scan_clock();
    logic [31:0] junk;
    @(negedge scan_clk);
    scan_hold = 1'b1;
    fork
      repeat (SCAN_PAUSE_PERIODS) begin
        @(negedge ring_clk);
        junk = random_word();
        ring_in_write = junk[0];
        ring_in_ack = junk[1];
        ring_in_node = junk[4:2];
        ring_in_addr = junk[15:8];
        ring_in_data = random_word();
      end
      repeat (3 * SCAN_PAUSE_PERIODS) begin
        @(negedge dmt_clk);
        tone_in = {random_word(), random_word(), random_word()};
      end
    join
    #(1.0);
    scan_hold = 1'b0;
  endtask

  // Core domain on scan_clk. The host sets path 0 straight through (I = 1, D = 1) with every
  // packet on scan_clk and sends the two DEGREE_IN codewords, driven on the falling edge. The
  // beats, the counters and the block counter must come out as on core_clk, and every watched
  // output must still change only at scan_clk edges while core_clk keeps its own period.
  localparam int SCAN_TRAFFIC_EDGES = 2000;

  task automatic scan_traffic();
    logic [31:0] value;
    logic [47:0] counted;
    logic [43:0] expected;
    int sent;
    int received;
    int edges;
    bit ready_before;
    scan_host = 1'b1;
    ring_in_valid = 1'b0;
    ring_write(3'd0, 8'h00, 32'h0000_0101);
    ring_write(3'd0, 8'h01, 32'h0);
    ring_write(3'd1, 8'h00, 32'h0001_020a);
    ring_write(3'd0, 8'h02, 32'h1);
    ring_read(3'd1, 8'h00, value);
    if ((value & PART_FIELDS) !== 32'h0001_020a)
      fail($sformatf("test mode: CW_CFG of path 0 reads %08h, written 0001020a", value));

    // A beat offered while in_ready is 1 is taken at the next rising edge, and so is an out_ beat.
    sent = 0;
    received = 0;
    ready_before = 1'b0;
    for (edges = 0; edges < SCAN_TRAFFIC_EDGES && received < DEGREE_OUT_BEATS; edges++) begin
      @(negedge scan_clk);
      if (in_valid && ready_before)
        sent++;
      in_valid = sent < DEGREE_IN_BEATS;
      in_tag = 4'd0;
      in_data = sent < DEGREE_IN_BEATS ? DEGREE_IN[sent] : 32'h0;
      ready_before = in_ready;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        expected = DEGREE_OUT[received];
        if (out_tag !== 4'd0 || out_data !== expected[31:0] || out_last !== expected[43:40]
            || (expected[43:40] != 0 && out_status !== expected[39:32]))
          fail($sformatf("test mode: beat %0d tag %0d data %08h last %04b status %02h, expected %08h %04b %02h",
                         received, out_tag, out_data, out_last, out_status, expected[31:0], expected[43:40],
                         expected[39:32]));
        received++;
      end
    end
    in_valid = 1'b0;
    if (received < DEGREE_OUT_BEATS)
      fail($sformatf("test mode: %0d of %0d beats out after %0d scan_clk edges", received, DEGREE_OUT_BEATS,
                     edges));

    // counters and block counter
    counted = '0;
    for (int index = 0; index < DEGREE_OUT_BEATS; index++)
      if (DEGREE_OUT[index][43:40] != 0)
        counted += {16'd1, 12'd0, DEGREE_OUT[index][35:32], 15'd0, DEGREE_OUT[index][39]};
    for (int register = 1; register <= 3; register++) begin
      ring_read(3'd1, 8'(register), value);
      if (value[15:0] !== counted[48 - 16 * register +: 16])
        fail($sformatf("test mode: counter %0d of path 0 reads %0d, expected %0d", register, value[15:0],
                       counted[48 - 16 * register +: 16]));
    end
    ring_read(3'd0, 8'h03, value);
    if (value[17:0] !== 18'(4 * DEGREE_IN_BEATS))
      fail($sformatf("test mode: PATH_STAT of path 0 reads %08h, expected %0d blocks", value, 4 * DEGREE_IN_BEATS));
    $display("test mode: %0d beats in and %0d out on scan_clk", sent, received);
  endtask

  task automatic test_scan_clocking();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    dmt_rst_n = 1'b1;
    #(RESET_MIN_NS);

    // power-on, each reset released on its own scan_clk cycle
    scan_assert(1'b1, 1'b1, 1'b1);
    scan_judged = 1'b1;
    repeat (4) @(negedge scan_clk);
    scan_release(1'b0, 1'b0, 1'b1);
    repeat (3) @(negedge scan_clk);
    scan_release(1'b0, 1'b1, 1'b0);
    repeat (3) @(negedge scan_clk);
    scan_release(1'b1, 1'b0, 1'b0);
    repeat (RING_STAGES + 2) @(negedge scan_clk);

    // DROPPED is set by the ring reset and cleared by the first read
    scan_stat_reads(32'h1);
    scan_stat_reads(32'h0);

    hold_scan_clock();
    repeat (RING_STAGES + 2) @(negedge scan_clk);

    // each reset alone
    for (int domain = 0; domain < 3; domain++) begin
      scan_assert(domain == 0, domain == 1, domain == 2);
      repeat (3) @(negedge scan_clk);
      scan_release(domain == 0, domain == 1, domain == 2);
      repeat (RING_STAGES + 2) @(negedge scan_clk);
    end
    scan_stat_reads(32'h1);
    scan_stat_reads(32'h0);

    scan_traffic();
    $display("test mode: outputs compared after %0d scan_clk edges", scan_compared);
    if (scan_compared < 200)
      fail($sformatf("outputs compared after only %0d scan_clk edges", scan_compared));
  endtask

  // tests
  // Every ring reset leaves DROPPED set, power-on included, and the first read clears it.
  task automatic clear_dropped();
    bit dropped;
    for (int node = 0; node < RING_NODES; node++) begin
      ring_dropped(3'(node), dropped);
      if (!dropped)
        fail($sformatf("node %0d DROPPED clear after a ring reset", node));
    end
  endtask

  task automatic check_no_dropped();
    bit dropped;
    for (int node = 0; node < RING_NODES; node++) begin
      ring_dropped(3'(node), dropped);
      if (dropped)
        fail($sformatf("node %0d DROPPED set with no reset", node));
    end
  endtask

  task automatic test_plain();
    power_on();
    read_reset_values(1'b0);
    clear_dropped();
    if (test_name == "aligned" || test_name == "test_mode_traffic" || test_name == "backpressure")
      check_ring_rules();
    configure();
    run_case();
    print_rates(test_name == "workload");
    if (merge_check && merge_beats < MERGE_TURN_BEATS + 2)
      fail("merge order never checked");
    if (test_name == "aligned" || test_name == "test_mode_traffic")
      check_close();
    if (test_name == "aligned")
      check_enable_take();
    if (test_name == "backpressure")
      check_result_pileup();
    check_no_dropped();
  endtask

  task automatic test_reset_core();
    power_on();
    read_reset_values(1'b0);
    check_status_cleared();
    check_arm_rules();
    configure();

    // mid-traffic
    restart_traffic();
    wait_traffic(in_total / 2);
    traffic_reset(1'b1, 1'b0, 1'b0);
    read_reset_values(1'b1);
    check_disabled();
    check_status_cleared();

    // in each cycle of a transfer
    sweep(1'b1, 1'b0, 1'b0);

    configure();
    run_case();
  endtask

  task automatic test_reset_ring();
    power_on();
    read_reset_values(1'b0);
    sweep(1'b0, 1'b1, 1'b0);
    configure();

    // mid-traffic
    restart_traffic();
    for (int part = 1; part <= 3; part++) begin
      wait_traffic(in_total * part / 4);
      traffic_reset(1'b0, 1'b1, 1'b0);
    end
    finish_traffic();
  endtask

  // The tone reset must leave the datapath and every ring transfer alone.
  task automatic test_reset_dmt();
    power_on();
    read_reset_values(1'b0);
    clear_dropped();
    configure();
    restart_traffic();
    for (int step = 0; 1.0 + step * core_period_ns <= 10 * RING_PERIOD_NS; step += 2) begin
      if (step % 8 == 0)
        wait_traffic(in_total * (step / 8 + 1) / 8);
      sweep_step(0, 1'b0, 1'b0, 1'b1, step % 4 == 2, 1.0 + step * core_period_ns);
    end
    finish_traffic();
    check_no_dropped();
  endtask

  // All resets together, from whatever state the simulator started in
  task automatic test_reset_all();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    dmt_rst_n = 1'b1;
    #(100.0 + random_below(2000));
    power_on();
    read_reset_values(1'b0);
    check_status_cleared();

    for (int round = 0; round < 2; round++) begin
      configure();
      restart_traffic();
      wait_traffic(in_total * (1 + random_below(6)) / 8);
      traffic_reset(1'b1, 1'b1, 1'b1);
      read_reset_values(1'b1);
      check_status_cleared();
    end

    for (int step = 0; step < 6; step++)
      sweep_step(step % 2, 1'b1, 1'b1, 1'b1, step % 3 == 1, 1.0 + random_below(int'(10 * RING_PERIOD_NS)));
    configure();
    run_case();
  endtask

  // EN of a path falls while its depth change is armed, and after a restart again while it
  // drains. Each fall must cancel the change, and each time the path then restarts its stream
  // from the first beat while the other paths run on. Path 7 of t_depths (I=17, D=5, N=204,
  // R=12) has whole codewords out at both cuts: 4*67-64 = 204 bytes after 67 beats and 612
  // after 169, with the change armed for block 38 (line bytes 646 to 709 drain).
  localparam int CHANGE_PATH = 7;
  localparam int CHANGE_BLOCK = 38;
  localparam logic [31:0] CHANGE_CFG = {8'd9, 7'd0, 9'd2, 4'd0, 4'(CHANGE_PATH)};
  localparam int CHANGE_CUTS = 2;
  localparam int CUT_BEATS [CHANGE_CUTS] = '{67, 169};
  localparam int CUT_CODEWORDS [CHANGE_CUTS] = '{1, 3};
  localparam logic [1:0] CUT_STATE [CHANGE_CUTS] = '{2'b01, 2'b10};

  // Input beats with the path's stream begun again after each cut, and the input index at
  // which each cut stops the feed
  task automatic repeat_path_stream(output int stop [CHANGE_CUTS]);
    logic [31:0] stream [$];
    int slot;
    int offset;
    int cut;
    for (int index = 0; index < in_total; index++)
      if (int'(in_beats[index][35:32]) == CHANGE_PATH)
        stream.push_back(in_beats[index][31:0]);
    slot = 0;
    offset = 0;
    cut = 0;
    for (int index = 0; index < in_total; index++) begin
      if (int'(in_beats[index][35:32]) != CHANGE_PATH)
        continue;
      in_beats[index][31:0] = stream[slot - offset];
      slot++;
      if (cut < CHANGE_CUTS && slot - offset == CUT_BEATS[cut]) begin
        stop[cut] = index + 1;
        offset = slot;
        cut++;
      end
    end
    for (int index = stream.size() - offset; index < stream.size(); index++) begin
      in_beats[in_total] = {4'(CHANGE_PATH), stream[index]};
      in_total++;
    end
  endtask

  // out beats of the path's first codewords
  function automatic int codeword_beats(input int codewords);
    int seen;
    seen = 0;
    for (int index = 0; index < out_count[CHANGE_PATH]; index++)
      if (out_beats[out_base[CHANGE_PATH] + index][43:40] != 0) begin
        seen++;
        if (seen == codewords)
          return index + 1;
      end
    return -1;
  endfunction

  // The feed stops at the cut and stays stopped until the path is enabled again.
  task automatic cut_in_change(input int cut, input int stop);
    logic [31:0] value;
    logic [47:0] packet;
    logic [31:0] codeword_cfg;
    logic [2:0] node;
    logic [7:0] address;
    int beats;
    string round;
    round = cut == 0 ? "armed" : "draining";
    in_stop = stop;
    wait_traffic(stop);
    ring_read(3'd0, 8'(8 * CHANGE_PATH + 3), value);
    if (value[17:0] !== {CUT_STATE[cut], 16'(4 * CUT_BEATS[cut] / interleaving[CHANGE_PATH])})
      fail($sformatf("%s: path %0d PATH_STAT %08h before EN falls", round, CHANGE_PATH, value));

    ring_write(3'd0, 8'(8 * CHANGE_PATH + 2), 32'h0);
    ring_read(3'd0, 8'(8 * CHANGE_PATH + 3), value);
    if (value[17:16] !== 2'b00)
      fail($sformatf("%s: path %0d PATH_STAT %08h after EN fell", round, CHANGE_PATH, value));
    ring_read(3'd0, RCFG_ARM_ADDR, value);
    if (value[16:0] !== {1'b0, 16'(CHANGE_BLOCK)})
      fail($sformatf("%s: RCFG_ARM %08h after EN of path %0d fell", round, value, CHANGE_PATH));

    // The cut falls between codewords, so the decoder path is cleared without a cut
    // codeword, once the codewords before the cut are out. Its counters start again.
    beats = codeword_beats(CUT_CODEWORDS[cut]);
    if (beats < 0 || out_beats[out_base[CHANGE_PATH] + beats - 1][43:40] != 4'b1000)
      fail($sformatf("%s: %0d codewords of path %0d do not end a beat", round, CUT_CODEWORDS[cut], CHANGE_PATH));
    last_progress = cycle;
    while (out_index[CHANGE_PATH] < beats && cycle - last_progress < STALL_CYCLES)
      @(posedge core_clk);
    if (out_index[CHANGE_PATH] != beats)
      fail($sformatf("%s: path %0d gave %0d beats before the restart, expected %0d", round, CHANGE_PATH,
                     out_index[CHANGE_PATH], beats));
    node = 3'(CHANGE_PATH / 4 + 1);
    address = 8'(8 * (CHANGE_PATH % 4));
    codeword_cfg = 32'h0;
    for (int index = 0; index < packet_total; index++) begin
      packet = ring_packets[index];
      if (packet[47:44] == 4'h1 && packet[42:40] == node && packet[39:32] == address)
        codeword_cfg = packet[31:0];
    end
    ring_write(node, address, codeword_cfg & ~32'h0001_0000);
    ring_write(node, address, codeword_cfg);
    out_index[CHANGE_PATH] = 0;
    for (int register = 1; register <= 3; register++)
      poll_seen[4 * CHANGE_PATH + register] = '0;
    ring_write(3'd0, 8'(8 * CHANGE_PATH + 2), 32'h1);
    last_progress = cycle;
  endtask

  task automatic test_change_disable();
    int stop [CHANGE_CUTS];
    power_on();
    read_reset_values(1'b0);
    clear_dropped();
    configure();
    if (interleaving[CHANGE_PATH] != 17 || !path_on[CHANGE_PATH])
      fail($sformatf("case %s does not run path %0d at I=17", case_name, CHANGE_PATH));
    repeat_path_stream(stop);
    for (int cut = 0; cut < CHANGE_CUTS; cut++) begin
      ring_write(3'd0, RCFG_CFG_ADDR, CHANGE_CFG);
      ring_write(3'd0, RCFG_ARM_ADDR, 32'(CHANGE_BLOCK));
      if (cut == 0)
        restart_traffic();
      cut_in_change(cut, stop[cut]);
    end
    in_stop = in_total;
    finish_traffic();
    check_no_dropped();
  endtask

  // Both depth change runs in one, the second after a core reset. It takes the place of the
  // depths run in design.json, since it runs all of t_depths as well.
  task automatic test_depth_changes();
    test_change_disable();
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_core_live();
    case_name = "t_change_again";
    load_case();
    configure();
    run_case();
    check_no_dropped();
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", case_name))
      case (test_name)
        "depths", "change_disable", "depth_changes": case_name = "t_depths";
        "change_again": case_name = "t_change_again";
        "saturate": case_name = "t_saturate";
        "full_reconfig": case_name = "t_full_reconfig";
        "workload": case_name = "t_workload";
        "aligned", "test_mode_traffic": case_name = "t_aligned";
        default: case_name = "t_depths";
      endcase
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    if (!scan_clock_run)
      load_case();
    watchdog_cycles = 600000 + 30 * longint'(in_total);
    poll_enable = test_name != "workload" && test_name != "saturate";
    merge_check = test_name == "saturate";
    if (test_name == "backpressure") begin
      ready_random = 1'b1;
      feed_gaps = 1'b1;
    end

    case (test_name)
      "depths", "aligned", "test_mode_traffic", "saturate", "full_reconfig", "workload", "backpressure",
        "change_again": test_plain();
      "change_disable": test_change_disable();
      "depth_changes": test_depth_changes();
      "test_mode": test_scan_clocking();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_dmt": test_reset_dmt();
      "reset_all": test_reset_all();
      default: fail({"unknown test ", test_name});
    endcase
    if (tone_checked == 0)
      fail("tone bus never checked");
    finish_run();
  end

endmodule
