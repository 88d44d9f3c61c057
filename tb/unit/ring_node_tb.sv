// Unit testbench of ring_node with its reset synchronizers
`timescale 1ns/1ps
module ring_node_tb;

  localparam real RING_HALF    = 20.0;
  localparam real CORE_HALF    = 4.235;
  localparam real CORE_PERIOD  = 8.47;
  localparam real RING_PERIOD  = 40.0;
  localparam int  RETRY_LIMIT  = 16;
  localparam int  RECOVERY_LIMIT = 8;
  localparam int  BUSY_LIMIT   = 6;

  // reset lengths at the pins, in ns
  real ring_reset_length = 160.0;
  real core_reset_length = 160.0;
  int  seed = 1;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic ring_rst_n;
  logic core_rst_n;

  logic        in_valid = 1'b0;
  logic        in_write = 1'b0;
  logic        in_ack = 1'b0;
  logic [2:0]  in_node = 3'd0;
  logic [7:0]  in_addr = 8'd0;
  logic [31:0] in_data = 32'd0;
  logic        out_valid;
  logic        out_write;
  logic        out_ack;
  logic [2:0]  out_node;
  logic [7:0]  out_addr;
  logic [31:0] out_data;

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [31:0] regfile [256];

  int errors = 0;
  int strobes = 0;
  int accepts = 0;
  int busy_max = 0;
  int busy_run = 0;
  int iterations = 0;

  // clocks
  always #(RING_HALF) ring_clk = ~ring_clk;

  initial begin
    #3.1;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // reset synchronizers as the partition and the top have them
  rst_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  ring_node u_dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .ring_in_valid  (in_valid),
    .ring_in_write  (in_write),
    .ring_in_ack    (in_ack),
    .ring_in_node   (in_node),
    .ring_in_addr   (in_addr),
    .ring_in_data   (in_data),
    .ring_out_valid (out_valid),
    .ring_out_write (out_write),
    .ring_out_ack   (out_ack),
    .ring_out_node  (out_node),
    .ring_out_addr  (out_addr),
    .ring_out_data  (out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  assign reg_rdata = regfile[reg_addr];

  // Synchronizer resolution. When the input of a first stage changed during the last cycle, the
  // stage may keep its old value for one more edge, as a flop that went metastable and resolved
  // the other way would. A change that comes only from the release of the stage's own reset is
  // left alone, because its input was steady.
  logic late_enable = 1'b1;
  logic [3:0] late_held = 4'b0000;
  logic [3:0] late_input = 4'b0000;
  logic [3:0] late_before;
  logic [3:0] late_after;
  logic [3:0] late_now;

  always @(posedge core_clk) begin
    late_now[0]    = u_dut.u_req_sync.d;
    late_now[1]    = u_dut.u_ring_up_sync.d;
    late_before[0] = u_dut.u_req_sync.stage1_q;
    late_before[1] = u_dut.u_ring_up_sync.stage1_q;
    #0.1;
    late_after[0] = u_dut.u_req_sync.stage1_q;
    late_after[1] = u_dut.u_ring_up_sync.stage1_q;
    for (int i = 0; i < 2; i++) begin
      if (late_enable && !late_held[i] && late_now[i] !== late_input[i] && late_after[i] !== late_before[i] &&
          random_value() % 2) begin
        late_held[i] = 1'b1;
        if (i == 0) begin
          u_dut.u_req_sync.stage1_q = late_before[0];
        end else begin
          u_dut.u_ring_up_sync.stage1_q = late_before[1];
        end
      end else begin
        late_held[i] = 1'b0;
      end
      late_input[i] = late_now[i];
    end
  end

  always @(posedge ring_clk) begin
    late_now[2]    = u_dut.u_ack_sync.d;
    late_now[3]    = u_dut.u_core_up_sync.d;
    late_before[2] = u_dut.u_ack_sync.stage1_q;
    late_before[3] = u_dut.u_core_up_sync.stage1_q;
    #0.1;
    late_after[2] = u_dut.u_ack_sync.stage1_q;
    late_after[3] = u_dut.u_core_up_sync.stage1_q;
    for (int i = 2; i < 4; i++) begin
      if (late_enable && !late_held[i] && late_now[i] !== late_input[i] && late_after[i] !== late_before[i] &&
          random_value() % 2) begin
        late_held[i] = 1'b1;
        if (i == 2) begin
          u_dut.u_ack_sync.stage1_q = late_before[2];
        end else begin
          u_dut.u_core_up_sync.stage1_q = late_before[3];
        end
      end else begin
        late_held[i] = 1'b0;
      end
      late_input[i] = late_now[i];
    end
  end

  // transfer bookkeeping
  logic        xfer_open = 1'b0;
  logic        xfer_strobed = 1'b0;
  logic        xfer_forbidden = 1'b0;
  logic        xfer_cut_possible = 1'b0;
  logic        xfer_dead = 1'b0;
  logic        ghost_valid = 1'b0;
  logic        ghost_write;
  logic [7:0]  ghost_addr;
  logic [31:0] ghost_data;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_data;
  logic [31:0] xfer_value;

  // possible values of the read data register and of DROPPED
  logic [31:0] rdata_a = 32'd0;
  logic [31:0] rdata_b = 32'd0;
  logic        rdata_two = 1'b0;
  logic        dropped_may0 = 1'b0;
  logic        dropped_may1 = 1'b1;

  real ring_reset_fall = 0.0;
  real core_reset_fall = 0.0;

  function automatic int unsigned random_value();
    random_value = $random(seed);
  endfunction

  string case_name = "start";

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns in %s: %s", $realtime, case_name, text);
    end
  endtask

  // strobe checker
  always @(posedge core_clk) begin
    if (reg_valid) begin
      strobes++;
      if ((^{reg_write, reg_addr, reg_wdata}) === 1'bx) begin
        fail("strobe with unknown fields");
      end else if (ghost_valid && reg_write === ghost_write && reg_addr === ghost_addr &&
                   (!ghost_write || reg_wdata === ghost_data)) begin
        ghost_valid = 1'b0;
        if (reg_write) begin
          regfile[reg_addr] <= reg_wdata;
        end
      end else if (!xfer_open || xfer_strobed || xfer_forbidden) begin
        fail($sformatf("false strobe addr %02x write %0d (open %0d strobed %0d forbidden %0d)", reg_addr,
                       reg_write, xfer_open, xfer_strobed, xfer_forbidden));
      end else if (reg_write !== xfer_write || reg_addr !== xfer_addr || (xfer_write && reg_wdata !== xfer_data)) begin
        fail("strobe fields differ from the accepted packet");
      end else begin
        xfer_strobed = 1'b1;
        xfer_value   = regfile[reg_addr];
        if (reg_write) begin
          regfile[reg_addr] <= reg_wdata;
        end
      end
      if (!ring_rst_n && ($realtime - ring_reset_fall) > 6.0 * CORE_PERIOD) begin
        fail("strobe while the ring side is in reset");
      end
    end
  end

  // reset edges at the node
  always @(negedge ring_rst_n) begin
    ring_reset_fall = $realtime;
    rdata_a      = 32'd0;
    rdata_two    = 1'b0;
    dropped_may0 = 1'b0;
    dropped_may1 = 1'b1;
    xfer_cut_possible = 1'b1;
    xfer_dead = 1'b1;
    fork
      begin
        #(6.0 * CORE_PERIOD);
        if (xfer_dead) begin
          xfer_forbidden = 1'b1;
        end
        ghost_valid = 1'b0;
      end
    join_none
  end

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    if (xfer_open && !xfer_dead && u_dut.busy_q) begin
      xfer_cut_possible = 1'b1;
      dropped_may1 = 1'b1;
      if (!xfer_strobed) begin
        xfer_forbidden = 1'b1;
      end
    end
  end

  // longest busy period of the ring side, which holds busy_q set through a ring reset
  always @(posedge ring_clk) begin
    if (u_dut.busy_q && ring_rst_n) begin
      busy_run++;
      if (busy_run > busy_max && !xfer_cut_possible) begin
        busy_max = busy_run;
      end
    end else begin
      busy_run = 0;
    end
  end

  // close the previous transfer when the node accepts the next one
  task automatic close_transfer();
    if (xfer_open && !xfer_dead) begin
      if (!xfer_strobed && !xfer_cut_possible) begin
        fail("next packet accepted before the previous transfer was served");
      end
      if (!xfer_write && xfer_strobed && !xfer_forbidden) begin
        if (xfer_cut_possible) begin
          if (!rdata_two && rdata_a !== xfer_value) begin
            rdata_b   = xfer_value;
            rdata_two = 1'b1;
          end
        end else begin
          rdata_a   = xfer_value;
          rdata_two = 1'b0;
        end
      end
    end
    xfer_open         = 1'b0;
    xfer_strobed      = 1'b0;
    xfer_forbidden    = 1'b0;
    xfer_cut_possible = 1'b0;
    xfer_dead         = 1'b0;
  endtask

  // One packet per ring cycle, driven and sampled at the falling edge.
  task automatic send(input logic write, input logic [2:0] node, input logic [7:0] addr,
                      input logic [31:0] data, output logic lost, output logic ack,
                      output logic [31:0] answer);
    logic ack_in;
    logic taken_in_reset;
    logic ring_reset_at_edge;
    logic core_reset_at_edge;
    real  edge_time;
    ack_in = random_value() % 2;
    in_valid = 1'b1;
    in_write = write;
    in_node  = node;
    in_addr  = addr;
    in_data  = data;
    in_ack   = (node == 3'd0) ? 1'b0 : ack_in;
    @(posedge ring_clk);
    taken_in_reset = !core_rst_n && ($realtime - core_reset_fall) > 3.0 * RING_PERIOD;
    ring_reset_at_edge = !ring_rst_n;
    core_reset_at_edge = !core_rst_n;
    edge_time = $realtime;
    @(negedge ring_clk);
    in_valid = 1'b0;
    lost   = !out_valid;
    ack    = out_ack;
    answer = out_data;
    if (lost) begin
      if (ring_rst_n && !ring_reset_at_edge) begin
        fail("packet lost outside a ring reset");
      end

      // The node may have taken it just before the reset, so its core access is allowed once.
      if (!ring_reset_at_edge && node == 3'd0 && addr != 8'hFF) begin
        ghost_valid = 1'b1;
        ghost_write = write;
        ghost_addr  = addr;
        ghost_data  = data;
      end
    end else if (out_write !== write || out_addr !== addr || out_node !== node - 3'd1) begin
      fail("packet fields not passed on");
    end else if (node != 3'd0) begin
      if (out_ack !== ack_in || out_data !== data) begin
        fail("forwarded packet changed");
      end
    end else if (addr == 8'hFF) begin
      if (out_ack !== 1'b1) begin
        fail("NODE_STAT access not acknowledged");
      end
      if (!write) begin
        if (out_data[31:1] !== 31'd0 || (out_data[0] ? !dropped_may1 : !dropped_may0)) begin
          fail($sformatf("NODE_STAT %08x unexpected (may0 %0d may1 %0d)", out_data, dropped_may0, dropped_may1));
        end
        dropped_may0 = 1'b1;
        dropped_may1 = 1'b0;
      end else if (out_data !== data) begin
        fail("NODE_STAT write changed the data");
      end
    end else if (!out_ack) begin
      if (out_data !== data) begin
        fail("refused packet changed");
      end
    end else begin
      accepts++;
      if (taken_in_reset) begin
        fail("packet accepted while the core side is in reset");
      end
      close_transfer();
      if (!write) begin
        if (out_data !== rdata_a && !(rdata_two && out_data === rdata_b)) begin
          fail($sformatf("read answer %08x, expected %08x%s", out_data, rdata_a,
                         rdata_two ? $sformatf(" or %08x", rdata_b) : ""));
        end
        rdata_a   = out_data;
        rdata_two = 1'b0;
      end else if (out_data !== data) begin
        fail("accepted write changed the data");
      end
      xfer_open  = 1'b1;
      xfer_write = write;
      xfer_addr  = addr;
      xfer_data  = data;

      // taken before the ring side saw a core reset already under way
      if (core_reset_at_edge || core_reset_fall > edge_time) begin
        xfer_cut_possible = 1'b1;
        xfer_forbidden    = 1'b1;
        dropped_may1      = 1'b1;
      end
    end
  endtask

  // Retry a register access until the node accepts it.
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] answer, output int tries, input int limit = RETRY_LIMIT);
    logic lost;
    logic ack;
    tries = 0;
    do begin
      send(write, 3'd0, addr, data, lost, ack, answer);
      tries++;
    end while (!(ack && !lost) && tries < limit);
    if (!(ack && !lost)) begin
      fail($sformatf("access to %02x never accepted", addr));
    end
  endtask

  task automatic read_stat(output logic dropped);
    logic lost;
    logic ack;
    logic [31:0] answer;
    send(1'b0, 3'd0, 8'hFF, random_value(), lost, ack, answer);
    dropped = answer[0];
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_ready();
    logic [31:0] answer;
    int          tries;
    access(1'b1, 8'hF0, random_value(), answer, tries);
    idle(BUSY_LIMIT + 2);
  endtask

  // reset pulses, scheduled from the falling edge at which a packet is driven
  real  ring_delay;
  real  core_delay;
  logic ring_done;
  logic core_done;

  task automatic pulse_resets(input logic use_ring, input logic use_core);
    ring_done = !use_ring;
    core_done = !use_core;
    fork
      if (use_ring) begin
        #(ring_delay);
        ring_rst_pin_n = 1'b0;
        #(ring_reset_length);
        ring_rst_pin_n = 1'b1;
        ring_done = 1'b1;
      end
      if (use_core) begin
        #(core_delay);
        core_rst_pin_n = 1'b0;
        #(core_reset_length);
        core_rst_pin_n = 1'b1;
        core_done = 1'b1;
      end
    join_none
  endtask

  // Reset during one transfer, then an access in the first cycle after the reset ends.
  task automatic reset_in_transfer(input logic use_ring, input logic use_core, input real ring_offset,
                                   input real core_offset, input logic write, output logic dropped);
    logic [7:0]  addr;
    logic [7:0]  next_addr;
    logic [31:0] data;
    logic [31:0] answer;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic        two_values;
    int          tries;
    case_name  = $sformatf("reset ring %0d at %0.1f, core %0d at %0.1f, write %0d", use_ring, ring_offset,
                           use_core, core_offset, write);
    addr       = random_value() % 16;
    next_addr  = 8'h10 + random_value() % 16;
    data       = random_value();
    ring_delay = ring_offset + RING_HALF;
    core_delay = core_offset + RING_HALF;
    pulse_resets(use_ring, use_core);
    access(write, addr, data, answer, tries, 40);
    wait (ring_done && core_done);

    @(negedge ring_clk);
    data = random_value();
    access(1'b1, next_addr, data, answer, tries);
    if (tries > RECOVERY_LIMIT) begin
      fail($sformatf("first access after the reset took %0d tries", tries));
    end
    two_values = rdata_two;
    old_value  = rdata_a;
    new_value  = rdata_b;
    access(1'b0, next_addr, 32'd0, answer, tries);
    idle(BUSY_LIMIT + 2);
    read_stat(dropped);
    if (two_values && use_core && !use_ring && answer !== (dropped ? old_value : new_value)) begin
      fail("read data and DROPPED disagree after a core reset");
    end
    access(1'b0, next_addr, 32'd0, answer, tries);
    if (answer !== data) begin
      fail($sformatf("read after reset returned %08x, expected %08x", answer, data));
    end
    iterations++;
  endtask

  // Ring reset with skew in the reset tree. The flops that late selects (bit 0 busy_q, bit 1 the
  // core reset synchronizer's output, bit 2 core_hold_q) stand for those that the reset reaches
  // last, so they are forced to their values from before the reset for its first two ring cycles,
  // while a write for the node waits on ring_in.
  logic        skew_active = 1'b0;
  logic        skew_check_strobes = 1'b0;
  logic        skew_write;
  logic [7:0]  skew_addr;
  logic [31:0] skew_data;
  int          skew_strobes;
  logic        forced_busy;
  logic        forced_up;
  logic [1:0]  forced_hold;
  logic        mbox_write_held;
  logic [7:0]  mbox_addr_held;
  logic [31:0] mbox_data_held;

  always @(posedge ring_clk) begin
    if (skew_active) begin
      #0.1;
      if ({u_dut.mbox_write_q, u_dut.mbox_addr_q, u_dut.mbox_data_q} !==
          {mbox_write_held, mbox_addr_held, mbox_data_held}) begin
        fail($sformatf("mailbox changed during the ring reset: write %0d addr %02x data %08x", u_dut.mbox_write_q,
                       u_dut.mbox_addr_q, u_dut.mbox_data_q));
        mbox_write_held = u_dut.mbox_write_q;
        mbox_addr_held  = u_dut.mbox_addr_q;
        mbox_data_held  = u_dut.mbox_data_q;
      end
    end
  end

  // Only the transfer in flight may still reach the core, whole and once.
  always @(posedge core_clk) begin
    if (skew_check_strobes && reg_valid) begin
      skew_strobes++;
      if (reg_write !== skew_write || reg_addr !== skew_addr || (reg_write && reg_wdata !== skew_data)) begin
        fail($sformatf("core access after the ring reset: write %0d addr %02x data %08x", reg_write, reg_addr,
                       reg_wdata));
      end
      if (skew_strobes > 1) begin
        fail("transfer in flight applied twice");
      end
      if (ring_rst_n) begin
        fail("core access after the ring reset ended");
      end
    end
  end

  task automatic skew_reset(input logic [2:0] late, input logic flight_write, input real delay);
    logic        lost;
    logic        ack;
    logic        dropped;
    logic [31:0] answer;
    real         fall;
    string       kind;
    kind      = flight_write ? "write" : "read";
    case_name = $sformatf("ring reset with skew, late %03b, %s in flight, reset %0.1f ns after the falling edge",
                          late, kind, delay);
    wait_ready();

    // transfer in flight
    skew_write = flight_write;
    skew_addr  = 8'h20 + random_value() % 16;
    skew_data  = random_value();
    send(flight_write, 3'd0, skew_addr, skew_data, lost, ack, answer);
    if (!ack || lost) begin
      fail("transfer ahead of the reset not accepted");
    end

    // a write for the node on ring_in through the reset
    in_valid = 1'b1;
    in_write = 1'b1;
    in_ack   = 1'b0;
    in_node  = 3'd0;
    in_addr  = 8'h30 + random_value() % 16;
    in_data  = random_value();
    #(delay);
    if (!(u_dut.busy_q && u_dut.core_ready)) begin
      fail("no transfer in flight when the reset asserts");
    end

    // reset with the late flops held
    forced_busy     = u_dut.busy_q;
    forced_up       = u_dut.u_core_up_sync.stage2_q;
    forced_hold     = u_dut.core_hold_q;
    mbox_write_held = u_dut.mbox_write_q;
    mbox_addr_held  = u_dut.mbox_addr_q;
    mbox_data_held  = u_dut.mbox_data_q;
    skew_strobes       = 0;
    skew_check_strobes = 1'b1;
    fall = $realtime;
    ring_rst_pin_n = 1'b0;
    if (late[0]) begin
      force u_dut.busy_q = forced_busy;
    end
    if (late[1]) begin
      force u_dut.u_core_up_sync.stage2_q = forced_up;
    end
    if (late[2]) begin
      force u_dut.core_hold_q = forced_hold;
    end
    skew_active = 1'b1;
    repeat (2) @(posedge ring_clk);
    #1.0;
    release u_dut.busy_q;
    release u_dut.u_core_up_sync.stage2_q;
    release u_dut.core_hold_q;
    #(fall + ring_reset_length - $realtime);
    ring_rst_pin_n = 1'b1;
    in_valid = 1'b0;

    // NODE_STAT in the first ring cycle after the release reads 1, and the next read 0
    @(posedge ring_rst_n);
    @(negedge ring_clk);
    read_stat(dropped);
    read_stat(dropped);
    skew_active = 1'b0;

    idle(BUSY_LIMIT + 2);
    skew_check_strobes = 1'b0;
    iterations++;
  endtask

  int          dropped_count;
  int          ring_cases;
  int          core_cases;
  logic        dropped;
  logic        lost;
  logic        ack;
  logic [31:0] answer;
  real         offset;
  int          tries;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("ring_reset_ns=%f", ring_reset_length)) begin
    end
    if ($value$plusargs("core_reset_ns=%f", core_reset_length)) begin
    end
    if ($test$plusargs("no_late")) begin
      late_enable = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      regfile[i] = random_value();
    end

    // power-on reset
    #(200.0);
    ring_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    @(negedge ring_clk);

    // DROPPED is set out of reset and cleared by the read
    idle(8);
    read_stat(dropped);
    if (!dropped) begin
      fail("DROPPED clear after ring reset");
    end
    read_stat(dropped);
    if (dropped) begin
      fail("DROPPED not cleared by the read");
    end

    // write, busy retry, read twice
    send(1'b1, 3'd0, 8'h05, 32'hCAFE_0005, lost, ack, answer);
    if (!ack) begin
      fail("first write refused");
    end
    send(1'b1, 3'd0, 8'h06, 32'hCAFE_0006, lost, ack, answer);
    if (ack) begin
      fail("second write accepted while busy");
    end
    access(1'b1, 8'h06, 32'hCAFE_0006, answer, tries);
    access(1'b0, 8'h05, 32'd0, answer, tries);
    access(1'b0, 8'h06, 32'd0, answer, tries);
    if (answer !== 32'hCAFE_0005) begin
      fail($sformatf("read of 05 returned %08x", answer));
    end
    access(1'b0, 8'h06, 32'd0, answer, tries);
    if (answer !== 32'hCAFE_0006) begin
      fail($sformatf("read of 06 returned %08x", answer));
    end

    // random traffic with forwarding and NODE_STAT reads
    for (int i = 0; i < 3000; i++) begin
      case (random_value() % 8)
        0: send(random_value() % 2, 3'd1 + random_value() % 7, random_value(), random_value(), lost, ack, answer);
        1: read_stat(dropped);
        2: idle(1 + random_value() % 6);
        3, 4: send(1'b1, 3'd0, random_value() % 64, random_value(), lost, ack, answer);
        default: send(1'b0, 3'd0, random_value() % 64, 32'd0, lost, ack, answer);
      endcase
    end
    idle(BUSY_LIMIT + 2);
    $display("random traffic: %0d accepted, %0d strobes, longest busy %0d ring cycles", accepts, strobes, busy_max);
    if (busy_max > BUSY_LIMIT) begin
      fail($sformatf("transfer took %0d ring cycles", busy_max));
    end

    // each reset alone in every 2 ns step of a transfer and the cycles around it
    ring_cases    = 0;
    core_cases    = 0;
    dropped_count = 0;
    for (int step = 0; step < 150; step++) begin
      offset = -20.0 + 2.0 * step + (random_value() % 100) / 100.0;
      wait_ready();
      read_stat(dropped);
      reset_in_transfer(1'b0, 1'b1, 0.0, offset, step % 2, dropped);
      dropped_count += dropped;
      core_cases++;
      wait_ready();
      read_stat(dropped);
      reset_in_transfer(1'b1, 1'b0, offset, 0.0, step % 2, dropped);
      if (!dropped) begin
        fail("DROPPED clear after a ring reset");
      end
      ring_cases++;
    end
    $display("core reset sweep: %0d cases, %0d dropped; ring reset sweep: %0d cases", core_cases, dropped_count, ring_cases);

    // both resets with random overlap from a random state
    for (int i = 0; i < 200; i++) begin
      wait_ready();
      for (int j = 0; j < random_value() % 5; j++) begin
        send(random_value() % 2, 3'd0, random_value() % 64, random_value(), lost, ack, answer);
      end
      reset_in_transfer(1'b1, 1'b1, random_value() % 300, random_value() % 300, random_value() % 2, dropped);
      if (!dropped) begin
        fail("DROPPED clear after both resets");
      end
    end

    // ring reset with skew, each set of late flops
    for (int i = 0; i < 48; i++) begin
      skew_reset(i % 8, (i / 8) % 2, 1.0 + (random_value() % 1800) / 100.0);
    end

    $display("reset cases: %0d, strobes %0d, accepts %0d", iterations, strobes, accepts);
    if (errors == 0) begin
      $display("PASS ring_node_tb");
    end else begin
      $display("FAIL ring_node_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
