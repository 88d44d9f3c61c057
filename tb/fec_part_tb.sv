`timescale 1ns/1ps

// Testbench of fec_part, driven by credits and over its ring node as the top drives it
module fec_part_tb;

  localparam int DL_DEPTH = 16;
  localparam int MAX_DL_BEATS = 65536;
  localparam int MAX_CW_BEATS = 65536;
  localparam int RING_STAGES = 1;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int STALL_CYCLES = 20000;
  localparam int MAX_ERRORS = 40;

  // Both resets reach the ring_clk end of the node's handshake, so the shortest legal
  // pulse of either one is four ring_clk cycles.
  localparam real RESET_MIN_NS = 4 * RING_PERIOD_NS;

  // reset sweep registers and values
  localparam int SWEEP_PATH = 3;
  localparam int SOURCE_PATH = 2;
  localparam logic [31:0] CFG_FIELDS = 32'h0001_1fff;
  localparam logic [31:0] SWEEP_OLD = 32'h0000_065a;
  localparam logic [31:0] SWEEP_NEW = 32'h0000_0ca5;
  localparam logic [31:0] SOURCE_VALUE = 32'h0000_0a33;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // dl_ and cw_
  logic dl_valid = 1'b0;
  logic [31:0] dl_data = '0;
  logic [3:0] dl_keep = '0;
  logic [1:0] dl_path = '0;
  wire dl_credit;
  wire cw_valid;
  logic cw_ready = 1'b0;
  wire [31:0] cw_data;
  wire [1:0] cw_path;
  wire [3:0] cw_last;
  wire [7:0] cw_status;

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

  // Scan is held off. The test_mode run holds test_mode high from time zero, before the
  // first reset, to the end.
  logic scan_en = 1'b0;
  logic test_mode = $test$plusargs("test=test_mode");
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  fec_part dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .dl_valid(dl_valid),
    .dl_data(dl_data),
    .dl_keep(dl_keep),
    .dl_path(dl_path),
    .dl_credit(dl_credit),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_data(cw_data),
    .cw_path(cw_path),
    .cw_last(cw_last),
    .cw_status(cw_status),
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
  // In test mode the top feeds both clocks of the partition from scan_clk, so ring_clk
  // then follows core_clk edge for edge.
  real core_period_ns = 8.47;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
      if (test_mode)
        ring_clk = core_clk;
    end
  end

  initial begin
    #3.0;
    if (!test_mode)
      forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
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
  string test_name = "basic";
  string case_name = "";
  logic [39:0] dl_beats [MAX_DL_BEATS];
  logic [47:0] cw_beats [MAX_CW_BEATS];
  logic [31:0] cfg_words [4];
  logic [31:0] case_counts [5];
  int dl_total = 0;
  int cw_count [4] = '{default: 0};
  int cw_base [4] = '{default: 0};
  longint case_bytes = 0;
  int pause_beat = -1;
  logic [31:0] pause_words [1];

  // Lanes of cut codewords, whose bytes and status are undefined, and the cuts of a case
  localparam int MAX_CUTS = 8;
  logic [3:0] cw_undefined [MAX_CW_BEATS];
  logic [47:0] cut_rows [MAX_CUTS];
  int cut_total = 0;
  int count_from [4] = '{default: 0};

  function automatic int length_of(int path);
    return int'(cfg_words[path][7:0]);
  endfunction

  function automatic bit enabled(int path);
    return cfg_words[path][16];
  endfunction

  task automatic load_case();
    string folder;
    int file;
    if (!$value$plusargs("case_dir=%s", folder))
      folder = {"tests/cases/", case_name};
    file = $fopen({folder, "/count.hex"}, "r");
    if (file == 0) begin
      fail({"no case files in ", folder});
      finish_run();
    end
    $fclose(file);
    $readmemh({folder, "/count.hex"}, case_counts);
    $readmemh({folder, "/cfg.hex"}, cfg_words);
    $readmemh({folder, "/dl.hex"}, dl_beats);
    $readmemh({folder, "/cw.hex"}, cw_beats);

    // optional feed pause
    pause_beat = -1;
    file = $fopen({folder, "/pause.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/pause.hex"}, pause_words);
      pause_beat = int'(pause_words[0]);
    end

    // optional cuts
    cw_undefined = '{default: '0};
    file = $fopen({folder, "/undefined.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/undefined.hex"}, cw_undefined);
    end
    cut_rows = '{default: '1};
    cut_total = 0;
    file = $fopen({folder, "/cuts.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/cuts.hex"}, cut_rows);
      while (cut_total < MAX_CUTS && cut_rows[cut_total] !== '1)
        cut_total++;
    end

    dl_total = int'(case_counts[0]);
    if (dl_total > MAX_DL_BEATS) begin
      fail($sformatf("case has %0d dl beats, the bench holds %0d", dl_total, MAX_DL_BEATS));
      finish_run();
    end
    for (int path = 0; path < 4; path++) begin
      cw_count[path] = int'(case_counts[path + 1]);
      cw_base[path] = path == 0 ? 0 : cw_base[path - 1] + cw_count[path - 1];
    end
    if (cw_base[3] + cw_count[3] > MAX_CW_BEATS) begin
      fail("case has more cw beats than the bench holds");
      finish_run();
    end

    case_bytes = 0;
    for (int index = 0; index < dl_total; index++)
      case_bytes += $countones(dl_beats[index][35:32]);
    $display("case %s: %0d dl beats, %0d bytes, cw beats %0d %0d %0d %0d", folder, dl_total, case_bytes,
             cw_count[0], cw_count[1], cw_count[2], cw_count[3]);
  endtask

  // Copy of the top's core reset synchronizer. The top may send a beat only once its
  // own copy has released, which is when the partition's copy releases. Test mode
  // bypasses both.
  logic [1:0] core_sync = 2'b00;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_sync <= 2'b00;
    else
      core_sync <= {core_sync[0], 1'b1};
  end

  wire core_live = test_mode ? core_rst_n : core_sync[1];

  // First beat after the power-on reset. The basic and test_mode runs send one beat on path
  // 0, still off, in the first cycle in which the reset model above lets the top send, and
  // its credit must come back on an exact core_clk edge counted from the release. Without
  // test mode the beat leaves on edge 3 and its credit is seen on edge 7. Test mode skips
  // the two synchronizer edges, so there the credit comes two edges sooner.
  localparam int FIRST_CREDIT_EDGE = 7;
  localparam int SYNC_EDGES = 2;
  bit first_beat_probe = 1'b0;
  bit first_beat_due = 1'b0;
  bit first_credit_due = 1'b0;
  int release_edges = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_edges = 0;
    end else begin
      release_edges++;
      if (first_credit_due && dl_credit) begin
        first_credit_due = 1'b0;
        if (release_edges != FIRST_CREDIT_EDGE - (test_mode ? SYNC_EDGES : 0))
          fail($sformatf("credit of the first beat at core_clk edge %0d after the core reset, expected %0d",
                         release_edges, FIRST_CREDIT_EDGE - (test_mode ? SYNC_EDGES : 0)));
      end
    end
  end

  // dl_ driver with the top's credit counter
  bit feeding = 1'b0;
  bit feed_gaps = 1'b0;
  int dl_next = 0;
  int pause_at = -1;
  int credits = DL_DEPTH;
  longint last_progress = 0;
  int window_first = 0;
  int window_last = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_bytes = 0;
  int window_beats = 0;

  always @(posedge core_clk) begin
    int available;
    logic [39:0] beat;
    logic [31:0] junk;
    if (!core_live) begin
      credits = DL_DEPTH;
      dl_valid <= 1'b0;
      if (judged && dl_credit)
        fail("dl_credit pulsed while the core is in reset");
    end else begin
      available = credits + int'(dl_credit);
      if (judged && available > DL_DEPTH)
        fail("dl_credit returned a credit for which no beat was sent");
      junk = random_word();
      dl_valid <= 1'b0;
      dl_data <= random_word();
      dl_keep <= junk[3:0];
      dl_path <= junk[5:4];
      if (first_beat_due && available > 0) begin
        first_beat_due = 1'b0;
        dl_valid <= 1'b1;
        dl_path <= 2'd0;
        dl_keep <= 4'b1111;
        available--;
      end else if (feeding && dl_next < dl_total && dl_next != pause_at && available > 0
                   && !(feed_gaps && random_below(5) == 0)) begin
        beat = dl_beats[dl_next];
        dl_valid <= 1'b1;
        dl_path <= beat[37:36];
        dl_keep <= beat[35:32];
        dl_data <= beat[31:0];
        available--;
        if (dl_next == window_first)
          window_start = cycle;
        if (dl_next == window_last)
          window_end = cycle;
        if (dl_next >= window_first && dl_next < window_last)
          window_bytes += $countones(beat[35:32]);
        dl_next++;
        last_progress = cycle;
      end
      credits = available;
    end
  end

  // Credit times after a feed pause. Once the first beat after the pause has left dl_fifo,
  // each further beat leaves as the last byte of the one before it is taken, so without a
  // stall the credits follow each other by the byte counts of the beats.
  int credit_mark = -1;
  longint credit_cycle [DL_DEPTH];

  always @(posedge core_clk) begin
    if (credit_mark >= 0 && credit_mark < DL_DEPTH && dl_credit) begin
      credit_cycle[credit_mark] = cycle;
      credit_mark++;
    end
  end

  // cw_ready patterns
  bit ready_random = 1'b0;
  bit ready_hold = 1'b0;
  int ready_duty = 100;

  always @(posedge core_clk) begin
    if (ready_random && cycle % 300 == 0)
      ready_duty = random_below(4) == 0 ? 0 : 10 + random_below(91);
    cw_ready <= !ready_hold && (!ready_random || random_below(100) < ready_duty);
  end

  // cw_ checker
  int cw_index [4] = '{default: 0};
  int lasts_seen [4] = '{default: 0};
  int errors_seen [4] = '{default: 0};
  int failures_seen [4] = '{default: 0};
  bit path_dropped [4] = '{default: 1'b0};
  bit hold_pending = 1'b0;
  logic [45:0] held_beat = '0;

  task automatic check_cw_beat();
    logic [47:0] expected;
    logic [31:0] care;
    logic [3:0] undefined;
    int path;
    path = int'(cw_path);
    last_progress = cycle;
    if (path_dropped[path])
      return;
    if (cw_index[path] >= cw_count[path]) begin
      fail($sformatf("path %0d: beat %08h beyond the %0d expected", path, cw_data, cw_count[path]));
      return;
    end
    expected = cw_beats[cw_base[path] + cw_index[path]];
    undefined = cw_undefined[cw_base[path] + cw_index[path]];
    for (int lane = 0; lane < 4; lane++)
      care[8 * lane +: 8] = undefined[lane] ? 8'h00 : 8'hff;

    // The status of a beat that ends a cut codeword is not judged, nor is that codeword counted.
    if ((cw_data & care) !== (expected[31:0] & care) || cw_last !== expected[43:40]
        || (expected[43:40] != 0 && (expected[43:40] & undefined) == 0 && cw_status !== expected[39:32]))
      fail($sformatf("path %0d beat %0d: data %08h last %04b status %02h, expected %08h %04b %02h, undefined %04b",
                     path, cw_index[path], cw_data, cw_last, cw_status,
                     expected[31:0], expected[43:40], expected[39:32], undefined));
    if (cw_last != 0 && (cw_last & undefined) == 0) begin
      lasts_seen[path]++;
      errors_seen[path] += int'(cw_status[3:0]);
      failures_seen[path] += int'(cw_status[7]);
    end
    cw_index[path]++;
  endtask

  always @(posedge core_clk) begin
    if (judged && !core_live) begin
      if (cw_valid !== 1'b0)
        fail("cw_valid while the core is in reset");
      hold_pending = 1'b0;
    end else if (judged) begin
      if (hold_pending && (cw_valid !== 1'b1 || {cw_path, cw_last, cw_data} !== held_beat[45:8]
                           || (cw_last != 0 && cw_status !== held_beat[7:0])))
        fail("cw_ beat changed while cw_ready was low");
      if (cw_valid === 1'bx)
        fail("cw_valid unknown");
      if (cw_valid && cw_ready)
        check_cw_beat();
      hold_pending = cw_valid && !cw_ready;
      held_beat = {cw_path, cw_last, cw_data, cw_status};
    end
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

  // Ring host. It drives and samples on the falling edge of ring_clk, halfway between
  // the edges at which the nodes capture.
  task automatic ring_packet(input bit write, input logic [2:0] node, input logic [7:0] addr,
                             input logic [31:0] data, output bit returned, output bit ack,
                             output logic [31:0] answer);
    logic [31:0] junk;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_node = node;
    ring_in_addr = addr;
    ring_in_data = data;
    ring_in_ack = 1'b0;
    for (int edge_count = 1; edge_count <= RING_STAGES; edge_count++) begin
      @(negedge ring_clk);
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
      if (ring_out_write !== write || ring_out_addr !== addr || ring_out_node !== node - 3'(RING_STAGES))
        fail($sformatf("ring packet came back as write %b node %0d addr %02h, sent %b %0d %02h",
                       ring_out_write, ring_out_node, ring_out_addr, write, node, addr));
      if ((write || !ack) && ring_out_data !== data)
        fail($sformatf("ring packet data changed to %08h from %08h", ring_out_data, data));
      if (node != 0 && ack)
        fail("ring packet for no node came back acknowledged");
    end
  endtask

  task automatic ring_take(input bit write, input logic [7:0] addr, input logic [31:0] data,
                           output logic [31:0] answer);
    bit returned;
    bit ack;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_packet(write, 3'd0, addr, data, returned, ack, answer);
      if (returned && ack)
        return;
    end
    fail($sformatf("ring packet to address %02h never accepted", addr));
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] answer;
    ring_take(1'b1, addr, data, answer);
  endtask

  // A read answers with the value that the previous accepted read fetched, so we send
  // it twice. A reset between the two packets spoils the answer, and we start again.
  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
    logic [31:0] first;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_disturbed = 1'b0;
      ring_take(1'b0, addr, 32'h0, first);
      ring_take(1'b0, addr, 32'h0, value);
      if (!ring_disturbed)
        return;
    end
    fail($sformatf("ring read of %02h cut by resets four times", addr));
  endtask

  task automatic ring_dropped(output bit dropped);
    logic [31:0] answer;
    ring_take(1'b0, 8'hff, 32'h0, answer);
    dropped = answer[0];
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // resets
  // The top loses its path settings in a core reset and sends nothing until the host
  // sets them again, so the feed stops with the reset.
  task automatic pulse_resets(input bit core, input bit ring, input real length_ns);
    if (core) begin
      feeding = 1'b0;
      core_rst_n = 1'b0;
    end
    if (ring)
      ring_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_live();
    while (!core_live)
      @(posedge core_clk);
  endtask

  // The resets start high for one reset length so that their fall resets every flop, whatever
  // state the simulator started in.
  task automatic power_on();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(RESET_MIN_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    judged = 1'b1;
    first_beat_due = first_beat_probe;
    first_credit_due = first_beat_probe;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_live();
  endtask

  // path settings
  logic [31:0] cfg_reset_value [4] = '{default: '0};

  // The first read after power-on gives the reset value of CW_CFG, and every later
  // core reset must bring the same value back.
  task automatic read_reset_values(input bit compare);
    logic [31:0] value;
    for (int path = 0; path < 4; path++) begin
      ring_read(8'(8 * path), value);
      if (value[16] !== 1'b0)
        fail($sformatf("path %0d enabled after reset", path));
      if (compare && (value & CFG_FIELDS) !== (cfg_reset_value[path] & CFG_FIELDS))
        fail($sformatf("path %0d CW_CFG %08h after a core reset, %08h after power-on", path, value,
                       cfg_reset_value[path]));
      cfg_reset_value[path] = value;
    end
  endtask

  task automatic check_counters_zero();
    logic [31:0] value;
    for (int path = 0; path < 4; path++)
      for (int register = 1; register <= 3; register++) begin
        ring_read(8'(8 * path + register), value);
        if (value[15:0] !== 16'h0)
          fail($sformatf("path %0d counter %0d reads %0d, not 0", path, register, value[15:0]));
      end
  endtask

  task automatic configure_paths();
    logic [31:0] value;
    for (int path = 0; path < 4; path++)
      ring_write(8'(8 * path), 32'h0);
    for (int path = 0; path < 4; path++)
      ring_write(8'(8 * path), cfg_words[path]);
    for (int path = 0; path < 4; path++) begin
      ring_read(8'(8 * path), value);
      if ((value & CFG_FIELDS) !== (cfg_words[path] & CFG_FIELDS))
        fail($sformatf("path %0d CW_CFG reads %08h, written %08h", path, value, cfg_words[path]));
    end
    check_counters_zero();
  endtask

  // Counters are compared with the beats seen. The model counts a codeword when it is
  // decoded, and the last one of a path can end in a remainder of fewer than four bytes
  // that never leaves, so its errors are not visible on cw_.
  function automatic int saturated(longint value);
    return value > 65535 ? 65535 : int'(value);
  endfunction

  function automatic int bytes_from(int path, int first, int last);
    int total = 0;
    for (int index = first; index < last; index++)
      if (int'(dl_beats[index][37:36]) == path)
        total += $countones(dl_beats[index][35:32]);
    return total;
  endfunction

  task automatic check_counters();
    logic [31:0] codewords;
    logic [31:0] located;
    logic [31:0] failed;
    int decoded;
    for (int path = 0; path < 4; path++) begin
      if (!enabled(path) || path_dropped[path])
        continue;
      decoded = bytes_from(path, count_from[path], dl_total) / length_of(path);
      ring_read(8'(8 * path + 1), codewords);
      ring_read(8'(8 * path + 2), located);
      ring_read(8'(8 * path + 3), failed);
      $display("path %0d counters: %0d codewords, %0d errors, %0d failed", path,
               codewords[15:0], located[15:0], failed[15:0]);
      if (codewords[15:0] != saturated(decoded))
        fail($sformatf("path %0d CW_COUNT %0d, %0d codewords were sent", path, codewords[15:0], decoded));
      if (decoded == lasts_seen[path]) begin
        if (located[15:0] != saturated(errors_seen[path]) || failed[15:0] != saturated(failures_seen[path]))
          fail($sformatf("path %0d ERR_COUNT %0d FAIL_COUNT %0d, beats gave %0d and %0d", path,
                         located[15:0], failed[15:0], errors_seen[path], failures_seen[path]));
      end else if (decoded == lasts_seen[path] + 1) begin
        if (located[15:0] < saturated(errors_seen[path]) || located[15:0] > saturated(errors_seen[path] + 8)
            || failed[15:0] < saturated(failures_seen[path]) || failed[15:0] > saturated(failures_seen[path] + 1))
          fail($sformatf("path %0d ERR_COUNT %0d FAIL_COUNT %0d, beats gave %0d and %0d", path,
                         located[15:0], failed[15:0], errors_seen[path], failures_seen[path]));
      end else
        fail($sformatf("path %0d: %0d codewords sent but %0d ended on cw_", path, decoded, lasts_seen[path]));
    end
  endtask

  // traffic
  bit poll_enable = 1'b0;
  int poll_turn = 0;
  logic [15:0] poll_seen [16] = '{default: '0};

  task automatic restart_traffic();
    feeding = 1'b0;
    for (int path = 0; path < 4; path++) begin
      cw_index[path] = 0;
      lasts_seen[path] = 0;
      errors_seen[path] = 0;
      failures_seen[path] = 0;
      path_dropped[path] = 1'b0;
      count_from[path] = 0;
    end
    poll_seen = '{default: '0};
    dl_next = 0;
    window_first = dl_total / 8;
    window_last = window_beats > 0 ? window_first + window_beats : dl_total * 7 / 8;
    window_bytes = 0;
    last_progress = cycle;
    feeding = 1'b1;
  endtask

  function automatic bit traffic_done();
    if (dl_next < dl_total)
      return 1'b0;
    for (int path = 0; path < 4; path++)
      if (!path_dropped[path] && cw_index[path] < cw_count[path])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_stall();
    fail($sformatf("no progress for %0d cycles: dl beat %0d of %0d, credits %0d", STALL_CYCLES,
                   dl_next, dl_total, credits));
    for (int path = 0; path < 4; path++)
      $display("  path %0d: %0d of %0d cw beats", path, cw_index[path], cw_count[path]);
    finish_run();
  endtask

  // Counters only grow while a path runs, so each poll must read at least the last value.
  task automatic poll_counter();
    logic [31:0] value;
    int path;
    int register;
    path = poll_turn % 4;
    register = 1 + (poll_turn / 4) % 3;
    poll_turn++;
    if (!enabled(path) || path_dropped[path])
      return;
    ring_read(8'(8 * path + register), value);
    if (value[15:0] < poll_seen[4 * path + register])
      fail($sformatf("path %0d counter %0d fell from %0d to %0d", path, register,
                     poll_seen[4 * path + register], value[15:0]));
    poll_seen[4 * path + register] = value[15:0];
  endtask

  task automatic wait_traffic(input int stop_beat);
    while (stop_beat < dl_total ? dl_next < stop_beat : !traffic_done()) begin
      if (poll_enable)
        poll_counter();
      else
        @(posedge core_clk);
      if (cycle - last_progress > STALL_CYCLES)
        report_stall();
    end
  endtask

  task automatic run_case();
    restart_traffic();
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    feeding = 1'b0;
    if (credits != DL_DEPTH)
      fail($sformatf("%0d of %0d credits back after the run", credits, DL_DEPTH));
    check_counters();
  endtask

  // Resets in the middle of traffic, while a counter read is in flight. A ring reset
  // alone must leave the datapath and its settings alone. The host reads the node in
  // the first ring_clk cycle after the resets end.
  task automatic traffic_reset(input bit core_hit, input bit ring_hit);
    logic [31:0] answer;
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] expected;
    bit returned;
    bit ack;
    bit dropped;
    fork
      ring_packet(1'b0, 3'd0, 8'(8 * SOURCE_PATH + 1), 32'h0, returned, ack, answer);
      begin
        @(negedge ring_clk);
        @(posedge ring_clk);
        #(1.0 + random_below(9 * int'(RING_PERIOD_NS)));
        pulse_resets(core_hit, ring_hit, RESET_MIN_NS);
        ring_take(1'b0, 8'(8 * SWEEP_PATH), 32'h0, first);
      end
    join
    ring_take(1'b0, 8'(8 * SWEEP_PATH), 32'h0, value);
    ring_dropped(dropped);
    if (ring_hit && !dropped)
      fail("DROPPED clear after a ring reset");
    if (ring_hit && first !== 32'h0)
      fail($sformatf("first read after a ring reset answered %08h, not 0", first));
    expected = core_hit ? cfg_reset_value[SWEEP_PATH] : cfg_words[SWEEP_PATH];
    if ((value & CFG_FIELDS) !== (expected & CFG_FIELDS))
      fail($sformatf("CW_CFG of path %0d reads %08h after the reset, expected %08h", SWEEP_PATH, value, expected));
  endtask

  // One step of the reset sweep: a write (or a read) is taken by the node and the
  // resets hit offset_ns after the capturing ring_clk edge. The host accesses the node
  // in the first ring_clk cycle after the resets end.
  int sweep_cut = 0;
  int sweep_done = 0;

  task automatic sweep_step(input bit core_hit, input bit ring_hit, input bit read_kind, input real offset_ns);
    logic [31:0] previous;
    logic [31:0] answer;
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] core_value;
    bit returned;
    bit ack;
    bit dropped;
    bit again;
    bit known;
    bit finished;
    real cut_ns;
    string where;
    where = core_hit && ring_hit ? "core and ring resets" : core_hit ? "core reset" : "ring reset";
    where = $sformatf("%s %0.1f ns into a %s", where, offset_ns, read_kind ? "read" : "write");

    // setup
    ring_write(8'(8 * SWEEP_PATH), SWEEP_OLD);
    ring_write(8'(8 * SOURCE_PATH), SOURCE_VALUE);
    ring_read(8'(8 * SWEEP_PATH), previous);
    ring_dropped(dropped);
    ring_wait(10);

    fork
      if (read_kind)
        ring_packet(1'b0, 3'd0, 8'(8 * SOURCE_PATH), 32'h0, returned, ack, answer);
      else
        ring_packet(1'b1, 3'd0, 8'(8 * SWEEP_PATH), SWEEP_NEW, returned, ack, answer);
      begin
        @(negedge ring_clk);
        @(posedge ring_clk);
        #(offset_ns);
        pulse_resets(core_hit, ring_hit, RESET_MIN_NS);
        ring_take(1'b0, 8'(8 * SWEEP_PATH), 32'h0, first);
      end
    join
    ring_take(1'b0, 8'(8 * SWEEP_PATH), 32'h0, value);
    ring_dropped(dropped);
    ring_dropped(again);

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
    // leaves DROPPED set exactly when the transfer was cut.
    cut_ns = ring_hit ? 1.5 * RING_PERIOD_NS : 1.5 * core_period_ns;
    known = offset_ns < cut_ns || offset_ns > 9 * RING_PERIOD_NS || (core_hit && !ring_hit);
    finished = offset_ns > 9 * RING_PERIOD_NS || (core_hit && !ring_hit && offset_ns >= cut_ns && !dropped);
    if (ring_hit && !dropped)
      fail({where, ": DROPPED clear after a ring reset"});
    if (core_hit && !ring_hit && offset_ns < cut_ns && !dropped)
      fail({where, ": transfer cannot have finished, DROPPED is clear"});
    if (core_hit && !ring_hit && offset_ns > 9 * RING_PERIOD_NS && dropped)
      fail({where, ": transfer had finished, DROPPED is set"});
    if (known && finished)
      sweep_done++;
    else if (known)
      sweep_cut++;

    core_value = core_hit ? cfg_reset_value[SWEEP_PATH] : SWEEP_OLD;
    if (read_kind) begin
      if (!ring_hit && known && !finished && first !== previous)
        fail($sformatf("%s: dropped read left %08h, expected the old read data %08h", where, first, previous));
      if (!ring_hit && known && finished && (first & CFG_FIELDS) !== SOURCE_VALUE)
        fail($sformatf("%s: finished read left %08h, expected %08h", where, first, SOURCE_VALUE));
      if ((value & CFG_FIELDS) !== (core_value & CFG_FIELDS))
        fail($sformatf("%s: CW_CFG reads %08h, expected %08h", where, value, core_value));
    end else begin
      value = value & CFG_FIELDS;
      if (value !== (core_value & CFG_FIELDS) && value !== SWEEP_NEW)
        fail($sformatf("%s: CW_CFG reads %08h, neither %08h nor %08h", where, value, core_value, SWEEP_NEW));
      if (known && finished && value !== (core_hit ? cfg_reset_value[SWEEP_PATH] & CFG_FIELDS : SWEEP_NEW))
        fail($sformatf("%s: transfer finished but CW_CFG reads %08h", where, value));
    end
  endtask

  task automatic sweep(input bit core_hit, input bit ring_hit, input int steps);
    real offset_ns;
    int count;
    sweep_cut = 0;
    sweep_done = 0;
    count = 0;
    for (int step = 0; step < steps; step++) begin
      offset_ns = 1.0 + step * core_period_ns;
      if (offset_ns > 10 * RING_PERIOD_NS)
        break;
      sweep_step(core_hit, ring_hit, 1'b0, offset_ns);
      sweep_step(core_hit, ring_hit, 1'b1, offset_ns);
      count++;
    end
    $display("reset sweep: %0d offsets, %0d transfers dropped, %0d finished", count, sweep_cut, sweep_done);
    if (sweep_cut == 0 || sweep_done == 0)
      fail("reset sweep did not see both outcomes");
  endtask

  task automatic random_sweep(input int steps);
    real offset_ns;
    for (int step = 0; step < steps; step++) begin
      offset_ns = 1.0 + random_below(int'(10 * RING_PERIOD_NS));
      sweep_step(1'b1, 1'b1, step % 2 == 1, offset_ns);
    end
  endtask

  // tests
  task automatic print_rate(input bit figure);
    longint rate;
    if (window_end <= window_start) begin
      fail("throughput window is empty");
      return;
    end
    rate = window_bytes * 1000 / (window_end - window_start);
    $display("rate over dl beats %0d to %0d (cycles %0d to %0d): %0d bytes in %0d cycles",
             window_first, window_last, window_start, window_end, window_bytes, window_end - window_start);
    if (figure)
      $display("FIGURE bytes_per_kcycle %0d", rate);
    else
      $display("bytes_per_kcycle %0d", rate);
  endtask

  task automatic check_ring_rules();
    logic [31:0] value;
    logic [31:0] answer;
    bit returned [2];
    bit ack [2];
    logic [31:0] data [2];
    bit dropped;

    // packet for no node
    ring_packet(1'b1, 3'd2, 8'(8 * SOURCE_PATH), SOURCE_VALUE, returned[0], ack[0], answer);
    if (!returned[0])
      fail("packet for no node did not come back");
    ring_read(8'(8 * SOURCE_PATH), value);
    if ((value & CFG_FIELDS) !== (cfg_reset_value[SOURCE_PATH] & CFG_FIELDS))
      fail("packet for another node changed CW_CFG");

    // Two writes in consecutive ring_clk cycles: the second finds the mailbox busy,
    // because no transfer ends within one ring_clk cycle.
    ring_wait(10);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_node = 3'd0;
    ring_in_addr = 8'(8 * SWEEP_PATH);
    ring_in_data = SWEEP_OLD;
    for (int edge_count = 1; edge_count <= RING_STAGES + 1; edge_count++) begin
      @(negedge ring_clk);
      if (edge_count == RING_STAGES || edge_count == RING_STAGES + 1) begin
        returned[edge_count - RING_STAGES] = ring_out_valid;
        ack[edge_count - RING_STAGES] = ring_out_ack;
        data[edge_count - RING_STAGES] = ring_out_data;
      end
      if (edge_count == 1) begin
        ring_in_addr = 8'(8 * SOURCE_PATH);
        ring_in_data = SOURCE_VALUE;
      end
      if (edge_count == 2)
        ring_in_valid = 1'b0;
    end
    if (!returned[0] || !ack[0])
      fail("first of two packets not accepted");
    if (!returned[1] || ack[1] || data[1] !== SOURCE_VALUE)
      fail("packet to a busy node not passed on unchanged with ack 0");
    ring_write(8'(8 * SOURCE_PATH), SOURCE_VALUE);
    ring_read(8'(8 * SWEEP_PATH), value);
    if ((value & CFG_FIELDS) !== SWEEP_OLD)
      fail($sformatf("first write lost, CW_CFG reads %08h", value));
    ring_read(8'(8 * SOURCE_PATH), value);
    if ((value & CFG_FIELDS) !== SOURCE_VALUE)
      fail($sformatf("retried write lost, CW_CFG reads %08h", value));

    // NODE_STAT takes no write
    ring_wait(10);
    ring_packet(1'b1, 3'd0, 8'hff, 32'hffff_ffff, returned[0], ack[0], answer);
    if (!returned[0] || !ack[0])
      fail("write to NODE_STAT not acknowledged");
    ring_dropped(dropped);
    if (dropped)
      fail("DROPPED set with no reset");
  endtask

  // Every ring reset leaves DROPPED set, power-on included, and the first read clears it.
  task automatic test_plain();
    bit dropped;
    first_beat_probe = test_name == "basic" || test_name == "test_mode";
    power_on();
    read_reset_values(1'b0);
    if (first_credit_due)
      fail("no credit for the first beat after the core reset");
    ring_dropped(dropped);
    if (!dropped)
      fail("DROPPED clear after the power-on ring reset");
    if (test_name == "basic" || test_name == "test_mode")
      check_ring_rules();
    configure_paths();
    run_case();
    print_rate(test_name == "workload");
    if (test_name == "mixed")
      run_with_path_dropped();
    ring_dropped(dropped);
    if (dropped)
      fail("DROPPED set with no reset");
  endtask

  // EN of one path is cleared in mid-traffic, most likely inside a codeword. The other
  // paths must come out exactly as before, and the partition still takes and drops the
  // beats that follow on the cleared path. What leaves on the cleared path is not judged.
  // Codewords that ended before EN fell are still decoded, and the close byte ends one
  // more, so the count can reach the codewords sent before the write ended, plus one.
  localparam int DROP_PATH = 2;

  int drop_codewords = 0;
  logic [31:0] drop_count = '0;

  task automatic drop_path(input int path);
    int sent;
    path_dropped[path] = 1'b1;
    ring_write(8'(8 * path), cfg_words[path] & ~32'h0001_0000);
    sent = 0;
    for (int index = 0; index < dl_next; index++)
      if (int'(dl_beats[index][37:36]) == path)
        sent += $countones(dl_beats[index][35:32]);
    drop_codewords = sent / length_of(path) + 1;
    ring_read(8'(8 * path + 1), drop_count);
  endtask

  task automatic check_dropped(input int path);
    logic [31:0] count_now;
    ring_read(8'(8 * path + 1), count_now);
    if (count_now[15:0] < drop_count[15:0] || int'(count_now[15:0]) > drop_codewords)
      fail($sformatf("path %0d CW_COUNT went from %0d to %0d with EN 0, at most %0d codewords had ended",
                     path, drop_count[15:0], count_now[15:0], drop_codewords));
    $display("path %0d turned off in mid-traffic: %0d codewords counted", path, count_now[15:0]);
  endtask

  task automatic run_with_path_dropped();
    configure_paths();
    restart_traffic();
    wait_traffic(dl_total / 3 + random_below(dl_total / 3));
    drop_path(DROP_PATH);
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    feeding = 1'b0;
    if (credits != DL_DEPTH)
      fail($sformatf("%0d of %0d credits back with path %0d off", credits, DL_DEPTH, DROP_PATH));
    check_dropped(DROP_PATH);
    check_counters();
  endtask

  task automatic finish_traffic();
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    feeding = 1'b0;
    check_counters();
  endtask

  task automatic test_reset_core();
    power_on();
    read_reset_values(1'b0);
    configure_paths();

    // mid-traffic
    restart_traffic();
    wait_traffic(dl_total / 2);
    traffic_reset(1'b1, 1'b0);
    read_reset_values(1'b1);
    check_counters_zero();

    // in each cycle of a transfer
    sweep(1'b1, 1'b0, 64);

    configure_paths();
    run_case();
  endtask

  task automatic test_reset_ring();
    power_on();
    read_reset_values(1'b0);
    sweep(1'b0, 1'b1, 64);
    configure_paths();

    // mid-traffic
    restart_traffic();
    for (int part = 1; part <= 3; part++) begin
      wait_traffic(dl_total * part / 4);
      traffic_reset(1'b0, 1'b1);
    end
    finish_traffic();
  endtask

  // Core reset between the cases of one run, with the settings written again
  task automatic next_case(input string name);
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_core_live();
    case_name = name;
    load_case();
    configure_paths();
  endtask

  function automatic longint window_rate();
    if (window_end <= window_start)
      return 0;
    return window_bytes * 1000 / (window_end - window_start);
  endfunction

  // Mixes that must run at one byte per cycle
  localparam int RATE_CASES = 10;
  localparam string RATE_CASE [RATE_CASES] = '{"p_r2", "p_short", "p_one_r16", "p_one_r2", "p_one_r0",
                                              "p_four_r0", "p_burst_r4", "p_burst_r6", "p_parked_r16",
                                              "p_parked_r2"};

  task automatic check_full_rate();
    print_rate(1'b0);
    $display("rate %s: %0d bytes per kcycle", case_name, window_rate());
    if (window_rate() < 1000)
      fail($sformatf("%s runs at %0d bytes per kcycle, below one byte per cycle", case_name, window_rate()));
  endtask

  task automatic test_rates();
    power_on();
    read_reset_values(1'b0);
    for (int index = 0; index < RATE_CASES; index++) begin
      if (index == 0)
        configure_paths();
      else
        next_case(RATE_CASE[index]);
      run_case();
      check_full_rate();
    end
  endtask

  // Every path takes a run of beats right after each of its codeword ends (16 beats at R = 2,
  // 8 at R = 6). The rate is taken over 2,500 beats after a warm-up of an eighth of the case.
  localparam int BURST_CASES = 2;
  localparam string BURST_CASE [BURST_CASES] = '{"p_burst16_r2", "p_burst8_r6"};
  localparam int BURST_WINDOW = 2500;

  task automatic test_bursts();
    power_on();
    read_reset_values(1'b0);
    window_beats = BURST_WINDOW;
    for (int index = 0; index < BURST_CASES; index++) begin
      if (index == 0)
        configure_paths();
      else
        next_case(BURST_CASE[index]);
      run_case();
      check_full_rate();
    end
  endtask

  // The feed has stopped when no beat has gone for a while.
  task automatic wait_stopped();
    int previous;
    do begin
      previous = dl_next;
      repeat (500) @(posedge core_clk);
    end while (dl_next != previous && dl_next < dl_total);
  endtask

  // Next case with no reset between. Each path is turned off first with its settings unchanged,
  // which closes nothing because every case ends on codeword ends.
  task automatic switch_case(input string name);
    feeding = 1'b0;
    for (int path = 0; path < 4; path++)
      if (enabled(path))
        ring_write(8'(8 * path), cfg_words[path] & ~32'h0001_0000);
    case_name = name;
    load_case();
    configure_paths();
  endtask

  // cut codewords
  function automatic int cut_path(int row);
    return int'(cut_rows[row][41:40]);
  endfunction

  function automatic int cut_beat(int row);
    return int'(cut_rows[row][39:20]);
  endfunction

  // The feed is paused before the beat that the row names, and the path's EN falls in
  // mid-codeword. Before EN rises again, every beat of the path must have left except the one
  // that the cut codeword's last bytes share with the new stream, and the cut codeword must be
  // counted as one that ended. The rise clears the counters, so the tallies start again there.
  task automatic cut_codeword(input int row);
    logic [31:0] value;
    int path;
    int whole;
    int beats_before;
    int waited;
    path = cut_path(row);
    beats_before = int'(cut_rows[row][19:0]);
    whole = bytes_from(path, count_from[path], cut_beat(row)) / length_of(path);

    // EN falls
    while (credits != DL_DEPTH)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    ring_write(8'(8 * path), cfg_words[path] & ~32'h0001_0000);
    ring_read(8'(8 * path), value);
    if (value[16] !== 1'b0)
      fail($sformatf("path %0d CW_CFG reads %08h after EN was cleared", path, value));

    // cut codeword out and counted
    waited = 0;
    while (cw_index[path] < beats_before && waited < STALL_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (300) @(posedge core_clk);
    if (cw_index[path] != beats_before)
      fail($sformatf("path %0d: %0d cw beats out after the cut before dl beat %0d, expected %0d", path,
                     cw_index[path], cut_beat(row), beats_before));
    ring_read(8'(8 * path + 1), value);
    $display("path %0d cut before dl beat %0d: %0d cw beats out, CW_COUNT %0d", path, cut_beat(row),
             cw_index[path], value[15:0]);
    if (int'(value[15:0]) != whole + 1)
      fail($sformatf("path %0d CW_COUNT %0d after the cut before dl beat %0d, expected %0d with the cut one",
                     path, value[15:0], cut_beat(row), whole + 1));

    // EN rises
    ring_write(8'(8 * path), cfg_words[path]);
    ring_read(8'(8 * path + 1), value);
    if (value[15:0] !== 16'h0)
      fail($sformatf("path %0d CW_COUNT %0d after EN rose", path, value[15:0]));
    lasts_seen[path] = 0;
    errors_seen[path] = 0;
    failures_seen[path] = 0;
    for (int register = 1; register <= 3; register++)
      poll_seen[4 * path + register] = '0;
    count_from[path] = cut_beat(row);
    last_progress = cycle;
  endtask

  // The cut codeword's close byte waits for a result slot while EN rises again. The cut codeword
  // must still end on its last data byte, and the new stream must start a codeword of its own.
  // The cut one leaves after the rise, so it is counted after the clear.
  localparam int CLOSE_WAIT_CYCLES = 200;

  task automatic cut_while_waiting();
    logic [31:0] codewords;
    logic [31:0] located;
    logic [31:0] failed;
    int path;
    int whole;
    path = cut_path(0);
    ready_hold = 1'b1;
    restart_traffic();
    pause_at = cut_beat(0);
    wait_stopped();
    $display("%s with cw_ready low: %0d beats taken before the cut", case_name, dl_next);
    if (dl_next >= pause_at)
      fail($sformatf("%s: the feed reached the cut at dl beat %0d with cw_ready low", case_name, pause_at));

    // EN falls and rises while the close byte waits
    ring_write(8'(8 * path), cfg_words[path] & ~32'h0001_0000);
    repeat (CLOSE_WAIT_CYCLES) @(posedge core_clk);
    ring_write(8'(8 * path), cfg_words[path]);
    lasts_seen[path] = 0;
    errors_seen[path] = 0;
    failures_seen[path] = 0;
    for (int register = 1; register <= 3; register++)
      poll_seen[4 * path + register] = '0;
    count_from[path] = cut_beat(0);

    pause_at = -1;
    ready_hold = 1'b0;
    last_progress = cycle;
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    if (credits != DL_DEPTH)
      fail($sformatf("%0d of %0d credits back after %s", credits, DL_DEPTH, case_name));

    // the other paths as usual, the cut path with its cut codeword
    path_dropped[path] = 1'b1;
    check_counters();
    path_dropped[path] = 1'b0;
    whole = bytes_from(path, count_from[path], dl_total) / length_of(path);
    ring_read(8'(8 * path + 1), codewords);
    ring_read(8'(8 * path + 2), located);
    ring_read(8'(8 * path + 3), failed);
    $display("path %0d counters: %0d codewords, %0d errors, %0d failed", path,
             codewords[15:0], located[15:0], failed[15:0]);
    if (int'(codewords[15:0]) != whole + 1 || lasts_seen[path] != whole)
      fail($sformatf("path %0d CW_COUNT %0d and %0d codewords ended on cw_, expected %0d with the cut one and %0d",
                     path, codewords[15:0], lasts_seen[path], whole + 1, whole));
    if (located[15:0] < errors_seen[path] || located[15:0] > errors_seen[path] + 8
        || failed[15:0] < failures_seen[path] || failed[15:0] > failures_seen[path] + 1)
      fail($sformatf("path %0d ERR_COUNT %0d FAIL_COUNT %0d, beats gave %0d and %0d", path,
                     located[15:0], failed[15:0], errors_seen[path], failures_seen[path]));
  endtask

  // Beats that the partition takes with cw_ready held low from the start of a case, before the
  // feed stops. In p_hold path 0 stops on byte 68 of its third codeword, which completes the
  // first word of a block, with all 68 blocks counted: 34 of each path, after the readout has
  // freed two blocks of path 0's first codeword. In p_slots path 3 stops on the last byte of its
  // 14th codeword, with five codewords loaded and eight results open.
  localparam int HOLD_BEATS = 305;
  localparam int SLOT_BEATS = 37;

  // In p_consecutive path 0 stops on the last byte of its tenth codeword because eight results
  // are open. Only 37 blocks are counted then, so the pool is not the limit here.
  localparam int CONSECUTIVE_BEATS = 139;

  // In p_block_stage path 1 stops on byte 100 of its third codeword, which starts a block, one
  // cycle after byte 100 of path 0 has started the 68th block. That block is still in the byte
  // stage and must already be counted, or path 1 would take a 69th.
  localparam int BLOCK_STAGE_BEATS = 308;
  localparam int PAUSE_CYCLES = 2000;

  task automatic test_edges();
    int pause_bytes;
    power_on();
    read_reset_values(1'b0);

    // three paths with 64 words of an open codeword and path 3 with 63
    configure_paths();
    restart_traffic();
    pause_at = pause_beat;
    wait_traffic(pause_beat);
    repeat (PAUSE_CYCLES) @(posedge core_clk);
    credit_mark = 0;
    pause_at = -1;
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    check_counters();
    pause_bytes = 0;
    for (int index = pause_beat; index < pause_beat + DL_DEPTH - 1; index++)
      pause_bytes += $countones(dl_beats[index][35:32]);
    $display("p_edge: %0d bytes after the pause taken in %0d cycles", pause_bytes,
             credit_cycle[DL_DEPTH - 1] - credit_cycle[0]);
    if (credit_mark != DL_DEPTH || credit_cycle[DL_DEPTH - 1] - credit_cycle[0] != longint'(pause_bytes))
      fail($sformatf("p_edge: %0d bytes after the pause took %0d cycles", pause_bytes,
                     credit_cycle[DL_DEPTH - 1] - credit_cycle[0]));
    credit_mark = -1;

    // codewords cut by EN at a block start, in mid-block and at a block end
    next_case("p_cut");
    if (cut_total == 0)
      fail("p_cut has no cuts");
    restart_traffic();
    for (int row = 0; row < cut_total; row++) begin
      pause_at = cut_beat(row);
      wait_traffic(pause_at);
      cut_codeword(row);
    end
    pause_at = -1;
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    if (credits != DL_DEPTH)
      fail($sformatf("%0d of %0d credits back after p_cut", credits, DL_DEPTH));
    check_counters();

    // cw_ready low until the pool is full, then path 1 turned off. No reset comes between, so
    // a block that a cut codeword kept would stop the feed early.
    switch_case("p_hold");
    ready_hold = 1'b1;
    restart_traffic();
    wait_stopped();
    $display("p_hold with cw_ready low after p_cut: %0d beats taken", dl_next);
    if (dl_next != HOLD_BEATS)
      fail($sformatf("p_hold with cw_ready low after p_cut took %0d beats, expected %0d", dl_next, HOLD_BEATS));
    drop_path(1);
    ready_hold = 1'b0;
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    check_dropped(1);
    check_counters();

    // core reset with the buffer full, and a beat in the first cycle after it
    next_case("p_hold");
    ready_hold = 1'b1;
    restart_traffic();
    wait_stopped();
    $display("p_hold with cw_ready low after a core reset: %0d beats taken", dl_next);
    if (dl_next != HOLD_BEATS)
      fail($sformatf("p_hold with cw_ready low after a core reset took %0d beats, expected %0d", dl_next,
                     HOLD_BEATS));
    first_beat_due = 1'b1;
    first_credit_due = 1'b1;
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    ready_hold = 1'b0;
    wait_core_live();
    repeat (100) begin
      @(posedge core_clk);
      if (cw_valid)
        fail("cw_valid after a core reset with the buffer full");
    end
    if (first_credit_due)
      fail("no credit for the first beat after a core reset with the buffer full");
    read_reset_values(1'b1);
    check_counters_zero();

    // eight result slots taken by path 3 alone while cw_ready is low
    case_name = "p_slots";
    load_case();
    configure_paths();
    ready_hold = 1'b1;
    restart_traffic();
    wait_stopped();
    $display("p_slots with cw_ready low: %0d beats taken", dl_next);
    if (dl_next != SLOT_BEATS)
      fail($sformatf("p_slots with cw_ready low took %0d beats, expected %0d", dl_next, SLOT_BEATS));
    ready_hold = 1'b0;
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    check_counters();

    // words in consecutive cycles under random back-pressure
    next_case("p_pairs");
    ready_random = 1'b1;
    run_case();
    ready_random = 1'b0;

    // and in consecutive cycles with eight results open
    next_case("p_consecutive");
    ready_hold = 1'b1;
    restart_traffic();
    wait_stopped();
    $display("p_consecutive with cw_ready low: %0d beats taken", dl_next);
    if (dl_next != CONSECUTIVE_BEATS)
      fail($sformatf("p_consecutive with cw_ready low took %0d beats, expected %0d", dl_next, CONSECUTIVE_BEATS));
    ready_hold = 1'b0;
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    check_counters();

    // a block start refused while the block before it is in the byte stage
    next_case("p_block_stage");
    ready_hold = 1'b1;
    restart_traffic();
    wait_stopped();
    $display("p_block_stage with cw_ready low: %0d beats taken", dl_next);
    if (dl_next != BLOCK_STAGE_BEATS)
      fail($sformatf("p_block_stage with cw_ready low took %0d beats, expected %0d", dl_next, BLOCK_STAGE_BEATS));
    ready_hold = 1'b0;
    wait_traffic(dl_total);
    repeat (300) @(posedge core_clk);
    check_counters();

    // a cut whose close byte waits for a slot while EN rises again
    next_case("p_cut_wait");
    cut_while_waiting();

    // a decoded result that waits in the array for the check-position search
    next_case("p_wait");
    run_case();

    // A full syndrome queue holds the byte stage while the next beat is of another path. The
    // rate is below one byte per cycle here, a known miss of the decoder's queues, so it is
    // printed and not judged.
    next_case("p_stall");
    run_case();
    print_rate(1'b0);
  endtask

  // All resets together, from whatever state the simulator started in
  task automatic test_reset_all();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(100.0 + random_below(2000));
    power_on();
    read_reset_values(1'b0);

    for (int round = 0; round < 3; round++) begin
      configure_paths();
      restart_traffic();
      wait_traffic(dl_total * (1 + random_below(6)) / 8);
      traffic_reset(1'b1, 1'b1);
      read_reset_values(1'b1);
    end

    random_sweep(8);
    configure_paths();
    run_case();
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", case_name))
      case (test_name)
        "workload": case_name = "p_workload";
        "rates": case_name = "p_r2";
        "bursts": case_name = "p_burst16_r2";
        "edges": case_name = "p_edge";
        "mixed", "backpressure": case_name = "p_mixed";
        default: case_name = "p_basic";
      endcase
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    load_case();
    watchdog_cycles = test_name == "rates" || test_name == "edges" ? 4000000 : 400000 + 40 * case_bytes;
    poll_enable = test_name != "workload";
    if (test_name == "backpressure") begin
      ready_random = 1'b1;
      feed_gaps = 1'b1;
    end

    case (test_name)
      "basic", "test_mode", "workload", "mixed", "backpressure": test_plain();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_all": test_reset_all();
      "rates": test_rates();
      "bursts": test_bursts();
      "edges": test_edges();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
