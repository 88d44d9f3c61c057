-- Ring node handshake into core_clk, flop for flop as in the RTL's ring_node.
--
-- Each rule is one ring_clk edge, one core_clk edge, or one reset asserted or released. The
-- core domain has CORE_MIN to CORE_MAX edges per ring cycle in any phase, and a first
-- synchronizer flop whose input moved since its own clock's last edge may take either value.
-- Each reset is asserted at any time and released at any time once it has lasted its minimum
-- in ring edges. The mailbox is cut to its write bit, and ghost flags follow each mailbox
-- load: applied by the core, loaded before the last core reset, read data taken for it.
-- Left out: the packet stage, the address and data bits (they load with the write bit), the
-- two own-clock edges by which each reset synchronizer stretches a reset, and test_mode.

const
  -- core_clk edges between two ring_clk edges; 118 MHz against 25 MHz gives 4 or 5
  CORE_MIN: 4;
  CORE_MAX: 5;

  -- shortest resets in ring_clk edges (160 ns each)
  RING_RESET_MIN: 4;
  CORE_RESET_MIN: 4;

  -- longest transfer in ring_clk cycles
  TRANSFER_MAX: 8;

  -- rule variants seen to fail, 0 is the design: 1 without the request's extra stage,
  -- 2 without the acknowledge's extra stage, 3 without the ready hold on either side
  MUTANT: 0;

type
  offer_t: enum { NONE, WRITE, READ, STATUS };
  core_count_t: 0..CORE_MAX;
  ring_reset_count_t: 0..RING_RESET_MIN;
  core_reset_count_t: 0..CORE_RESET_MIN;

var
  -- clocks and resets
  core_edges: core_count_t;
  ring_rst: boolean;
  core_rst: boolean;
  ring_rst_edges: ring_reset_count_t;
  core_rst_edges: core_reset_count_t;

  -- ring side
  core_up_meta: boolean;
  core_up_sync: boolean;
  core_hold: array[0..1] of boolean;
  ack_meta: boolean;
  ack_sync: boolean;
  ack_delay: boolean;
  ack_prev: boolean;
  busy: boolean;
  req_toggle: boolean;
  dropped: boolean;
  mbox_write: boolean;

  -- core side
  ring_up_meta: boolean;
  ring_up_sync: boolean;
  ring_hold: array[0..1] of boolean;
  req_meta: boolean;
  req_sync: boolean;
  req_delay: boolean;
  req_prev: boolean;
  reg_valid: boolean;
  ack_toggle: boolean;

  -- crossing inputs that moved since the sampling clock's last edge
  req_moved: boolean;
  ring_rst_moved: boolean;
  mbox_moved: boolean;
  ack_moved: boolean;
  core_rst_moved: boolean;
  rdata_moved: boolean;

  -- ghost state of the mailbox load and the transfer
  mbox_set: boolean;
  mbox_applied: boolean;
  mbox_doomed: boolean;
  rdata_current: boolean;
  drop_owed: boolean;
  busy_edges: 0..TRANSFER_MAX;
  just_done: boolean;
  busy_reset: boolean;

-- ring_rst_n falls: ring side cleared, mailbox kept
procedure ring_reset();
begin
  ring_rst := true;
  ring_rst_edges := 0;
  ring_rst_moved := true;
  if req_toggle then
    req_moved := true;
  end;
  req_toggle := false;
  busy := true;
  busy_reset := true;
  undefine busy_edges;
  dropped := true;
  drop_owed := true;
  core_up_meta := false;
  core_up_sync := false;
  for i: 0..1 do
    core_hold[i] := false;
  end;
  ack_meta := false;
  ack_sync := false;
  ack_delay := false;
  ack_prev := false;
  just_done := false;
end;

-- core_rst_n falls: core side cleared, read data kept
procedure core_reset();
begin
  core_rst := true;
  core_rst_edges := 0;
  core_rst_moved := true;
  if ack_toggle then
    ack_moved := true;
  end;
  ack_toggle := false;
  ring_up_meta := false;
  ring_up_sync := false;
  for i: 0..1 do
    ring_hold[i] := false;
  end;
  req_meta := false;
  req_sync := false;
  req_delay := false;
  req_prev := false;
  reg_valid := false;
  mbox_doomed := true;
end;

-- one ring_clk edge; the picks are what the first synchronizer flops take
procedure ring_edge(offer: offer_t; ack_pick: boolean; up_pick: boolean);
var
  core_ready: boolean;
  ack_edge: boolean;
  accept: boolean;
  done: boolean;
  cut: boolean;
  reset_cut: boolean;
  stat_read: boolean;
begin
  core_edges := 0;
  just_done := false;
  if core_rst & core_rst_edges < CORE_RESET_MIN then
    core_rst_edges := core_rst_edges + 1;
  end;
  if ring_rst then
    if ring_rst_edges < RING_RESET_MIN then
      ring_rst_edges := ring_rst_edges + 1;
    end;
    ack_moved := false;
    core_rst_moved := false;
    rdata_moved := false;
    return;
  end;

  -- values before the edge
  if MUTANT = 3 then
    core_ready := core_up_sync;
  else
    core_ready := core_up_sync & core_hold[1];
  end;
  if MUTANT = 2 then
    ack_edge := ack_sync != ack_delay;
  else
    ack_edge := ack_delay != ack_prev;
  end;
  accept := (offer = WRITE | offer = READ) & !busy & core_ready;
  done := busy & ack_edge & core_ready;
  cut := busy & !core_ready;
  reset_cut := cut & !core_hold[1];
  stat_read := offer = STATUS;

  -- cases that must be reached
  cover "read completes" done & !mbox_write;
  cover "write completes" done & mbox_write;
  cover "applied transfer cut" cut & mbox_applied;
  cover "unapplied transfer cut" cut & !mbox_applied;
  cover "packet taken in a core reset" accept & core_rst;
  cover "acknowledge ignored while not ready" ack_edge & !core_ready;

  -- transfer end as the ring side sees it
  if done then
    assert mbox_applied "acknowledge of a transfer never applied";
    if !mbox_write then
      assert rdata_current "read data of another transfer";
      assert !rdata_moved "read data moving as the ring side samples it";
    end;
    just_done := true;
  end;
  if cut then
    assert reset_cut = busy_reset "cut taken for the wrong kind";
  end;
  if cut & !reset_cut then
    assert mbox_doomed "transfer cut without a core reset";
    drop_owed := true;
  end;
  if accept & core_rst then
    assert core_rst_edges <= 3 "accepted more than three ring cycles into a core reset";
  end;

  -- synchronizers and detector
  core_hold[1] := core_hold[0];
  core_hold[0] := core_up_sync;
  core_up_sync := core_up_meta;
  core_up_meta := up_pick;
  ack_prev := ack_delay;
  ack_delay := ack_sync;
  ack_sync := ack_meta;
  ack_meta := ack_pick;

  -- transfer state and mailbox
  if accept then
    busy := true;
    busy_reset := false;
    busy_edges := 0;
    req_toggle := !req_toggle;
    req_moved := true;
    mbox_write := offer = WRITE;
    mbox_moved := true;
    mbox_set := true;
    mbox_applied := false;
    mbox_doomed := core_rst;
    rdata_current := false;
  elsif done | cut then
    busy := false;
    undefine busy_edges;
  elsif busy then
    busy_edges := busy_edges + 1;
    assert busy_edges < TRANSFER_MAX "transfer longer than eight ring cycles";
  end;

  if stat_read & !(cut & !reset_cut) then
    dropped := false;
    drop_owed := false;
  elsif cut & !reset_cut then
    dropped := true;
  end;

  ack_moved := false;
  core_rst_moved := false;
  rdata_moved := false;
end;

-- one core_clk edge
procedure core_edge(req_pick: boolean; up_pick: boolean);
var
  ring_ready: boolean;
  req_edge: boolean;
begin
  core_edges := core_edges + 1;
  if core_rst then
    req_moved := false;
    ring_rst_moved := false;
    mbox_moved := false;
    return;
  end;

  -- values before the edge
  if MUTANT = 3 then
    ring_ready := ring_up_sync;
  else
    ring_ready := ring_up_sync & ring_hold[1];
  end;
  if MUTANT = 1 then
    req_edge := req_sync != req_delay;
  else
    req_edge := req_delay != req_prev;
  end;

  -- cases that must be reached
  cover "access in a ring reset" reg_valid & ring_rst;
  cover "request ignored while not ready" req_edge & !ring_ready;

  -- register access on the strobe
  if reg_valid then
    assert mbox_set "access to a mailbox never loaded";
    assert !mbox_moved "mailbox loaded in the core cycle that samples it";
    assert !mbox_applied "transfer applied twice";
    assert !mbox_doomed "transfer applied after a core reset";
    mbox_applied := true;
    rdata_current := true;
    rdata_moved := true;
    ack_toggle := !ack_toggle;
    ack_moved := true;
  end;

  -- synchronizers, detector and strobe
  ring_hold[1] := ring_hold[0];
  ring_hold[0] := ring_up_sync;
  ring_up_sync := ring_up_meta;
  ring_up_meta := up_pick;
  reg_valid := req_edge & ring_ready;
  req_prev := req_delay;
  req_delay := req_sync;
  req_sync := req_meta;
  req_meta := req_pick;

  req_moved := false;
  ring_rst_moved := false;
  mbox_moved := false;
end;

-- power-up: both resets asserted, the mailbox and read data unknown
ruleset phase: core_count_t do
  startstate "power up"
  begin
    core_edges := phase;
    busy := false;
    req_toggle := false;
    undefine mbox_write;
    reg_valid := false;
    ack_toggle := false;
    req_moved := false;
    ring_rst_moved := false;
    mbox_moved := false;
    ack_moved := false;
    core_rst_moved := false;
    rdata_moved := false;
    mbox_set := false;
    mbox_applied := false;
    mbox_doomed := false;
    rdata_current := false;
    drop_owed := false;
    just_done := false;
    ring_reset();
    core_reset();
  end;
end;

ruleset offer: offer_t do
  ruleset ack_pick: boolean do
    ruleset up_pick: boolean do
      rule "ring_clk edge"
        core_edges >= CORE_MIN &
        (ack_moved | ack_pick = ack_toggle) &
        (core_rst_moved | up_pick = !core_rst)
      ==>
      begin
        ring_edge(offer, ack_pick, up_pick);
      end;
    end;
  end;
end;

ruleset req_pick: boolean do
  ruleset up_pick: boolean do
    rule "core_clk edge"
      core_edges < CORE_MAX &
      (req_moved | req_pick = req_toggle) &
      (ring_rst_moved | up_pick = !ring_rst)
    ==>
    begin
      core_edge(req_pick, up_pick);
    end;
  end;
end;

rule "ring_rst_n asserted"
  !ring_rst
==>
begin
  ring_reset();
end;

rule "ring_rst_n released"
  ring_rst & ring_rst_edges >= RING_RESET_MIN
==>
begin
  ring_rst := false;
  ring_rst_moved := true;
end;

rule "core_rst_n asserted"
  !core_rst
==>
begin
  core_reset();
end;

rule "core_rst_n released"
  core_rst & core_rst_edges >= CORE_RESET_MIN
==>
begin
  core_rst := false;
  core_rst_moved := true;
end;

invariant "DROPPED kept until read"
  drop_owed -> dropped;

liveness "a transfer completes"
  just_done;
