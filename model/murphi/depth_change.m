-- Depth change of one path: ring transfers, arming, drain, restart, credits and resets.
--
-- One top ring node and one path at I = 3. Each rule is one edge of ring_clk or core_clk,
-- with three to six core edges per ring edge. A beat is taken whole at its core edge, in
-- position order, because the bank pipeline keeps that order (see its own model). The
-- block counter wraps at 4 where the real one wraps at 65536, so a K that the counter has
-- passed takes effect after the wrap, as it does in the design. Each reset is asserted at
-- most once a run and held until the far end's copy has seen it. Credits are 2, not 16.
-- Left out: other paths, PATH_CFG and PATH_CTRL writes (after a core reset the path simply
-- restarts at the old depth), register reads other than NODE_STAT, and the ring stages
-- between the host and the node.

const
  I_: 3;
  OLD_D: 2;
  NEW_D: 4;
  BLOCKS: 4;
  CREDITS: 2;
  BEAT: 4;
  RING_RESETS: 1;
  CORE_RESETS: 1;

  -- 0 as first written, 1 with toggles and mailbox kept through a reset of one domain
  HANDSHAKE: 1;

  -- rule variants seen to fail, 0 is the design
  MUTANT: 0;

  PERIOD: I_ * BLOCKS;
  LOCATIONS: 4;
  MAX_D: 4;

type
  tag_t: 0..PERIOD-1;
  block_t: 0..BLOCKS-1;
  depth_t: 1..MAX_D;
  location_t: 0..LOCATIONS-1;
  credit_t: 0..CREDITS;
  ratio_t: 0..6;
  kind_t: enum { CFG, ARM };
  host_t: enum { SEND_CFG, SEND_ARM, CHECK, DONE };

  packet_r: record
    kind: kind_t;
    value: 0..BLOCKS+MAX_D;
  end;

  sync_r: record
    q: boolean;
    age: 0..3;
  end;

var
  -- clocks
  core_edges: ratio_t;

  -- host
  host: host_t;
  host_k: block_t;
  ring_resets_left: 0..RING_RESETS;
  core_resets_left: 0..CORE_RESETS;

  -- ring side of the node
  ring_rst: boolean;
  busy: boolean;
  req: boolean;
  mbox: packet_r;
  dropped: boolean;
  ack_sync: sync_r;
  core_rst_copy: sync_r;
  await_ack: boolean;

  -- core side of the node
  core_rst: boolean;
  part_rst: boolean;
  req_sync: sync_r;
  ring_rst_copy: sync_r;
  seen: boolean;
  ack: boolean;

  -- transfer in flight, ghost
  pending: boolean;
  pending_packet: packet_r;
  applied: boolean;

  -- reconfiguration registers
  cfg_valid: boolean;
  cfg_d: depth_t;
  armed: boolean;
  arm_k: block_t;
  arm_d: depth_t;

  -- path
  depth: depth_t;
  position: tag_t;
  block: block_t;
  warm: boolean;
  base: tag_t;
  draining: boolean;
  drain_x: 0..15;
  drain_d: depth_t;
  drain_k: block_t;
  switched: boolean;
  next_out: tag_t;
  mem: array[location_t] of tag_t;

  -- credits and the dl_ pipeline
  credit: credit_t;
  dl_xbar: boolean;
  dl_input: boolean;
  fifo: credit_t;
  credit_pulse: boolean;

function dinv(d: depth_t): 0..255;
begin
  for v: 0..I_-1 do
    if (d * v) % I_ = 1 then
      return v;
    end;
  end;
  error "depth not prime to I";
  return 0;
end;

function slot_address(d: depth_t; j: 0..255; kmod: 0..511): location_t;
var
  rho: 0..255;
  offset: 0..1023;
begin
  if j <= I_ - 2 - j then
    rho := j;
  else
    rho := I_ - 2 - j;
  end;
  if j = rho then
    offset := 0;
  else
    offset := ((d - 1) * (I_ - 1) + I_ - 2 - (d + 1) * rho) / I_ + 1;
  end;
  return rho * d + (kmod + offset) % d;
end;

-- a synchronizer output follows its input after one to three edges
procedure sync_step(var s: sync_r; input: boolean; take: boolean);
begin
  if s.q = input then
    s.age := 0;
  else
    s.age := s.age + 1;
    if take | s.age = 3 then
      s.q := input;
      s.age := 0;
    end;
  end;
end;

procedure sync_clear(var s: sync_r);
begin
  s.q := false;
  s.age := 0;
end;

procedure path_restart();
begin
  depth := OLD_D;
  position := 0;
  block := 0;
  warm := false;
  base := 0;
  draining := false;
  undefine drain_x;
  undefine drain_d;
  undefine drain_k;
  switched := false;
  next_out := 0;
  undefine mem;
end;

procedure core_clear();
begin
  cfg_valid := false;
  undefine cfg_d;
  armed := false;
  undefine arm_k;
  undefine arm_d;
  path_restart();
  credit := CREDITS;
  dl_xbar := false;
  dl_input := false;
  fifo := 0;
  credit_pulse := false;
end;

-- register access in the core domain
procedure core_access(p: packet_r);
begin
  if p.kind = CFG then
    cfg_valid := true;
    cfg_d := p.value;
  elsif !armed & !draining & (cfg_valid | MUTANT = 3) then
    armed := true;
    arm_k := p.value;
    arm_d := cfg_d;
  end;
end;

-- one input position of the path
procedure path_position(var departs: boolean);
var
  wu: 0..63;
  j_in: 0..255;
  k_rel: 0..63;
  n: tag_t;
  a: location_t;
  fill: boolean;
  x: 0..63;
begin
  wu := (depth - 1) * (I_ - 1);

  -- arm takes effect at the start of block K
  if armed & position % I_ = 0 & block = arm_k then
    assert !draining "armed while draining";
    draining := true;
    drain_x := 0;
    drain_d := arm_d;
    drain_k := arm_k;
    armed := false;
  end;

  -- departing byte
  if draining then
    x := drain_x;
  else
    x := 0;
  end;
  if (warm | position >= wu) & (!draining | x < wu) then
    n := (position + PERIOD - wu) % PERIOD;
    if n % I_ != I_ - 1 then
      a := slot_address(depth, n % I_, (n / I_) % depth);
      assert !isundefined(mem[a]) "departing byte missing";
      assert mem[a] = (base + n) % PERIOD "wrong byte at the location";
      undefine mem[a];
    end;
    assert (base + n) % PERIOD = next_out "byte out of order";
    next_out := (next_out + 1) % PERIOD;
    departs := true;
  end;

  -- arriving byte, blocks from K on are fill while draining
  j_in := (dinv(depth) * (position % I_)) % I_;
  fill := !warm & position < depth * j_in;
  if draining & x >= depth * j_in & MUTANT != 1 then
    fill := true;
  end;
  if !fill & j_in != I_ - 1 then
    n := (position + PERIOD - (depth - 1) * j_in) % PERIOD;
    a := slot_address(depth, j_in, ((n - j_in + PERIOD) % PERIOD / I_) % depth);
    assert isundefined(mem[a]) "new write lands on a byte not yet read";
    mem[a] := (base + n) % PERIOD;
  end;

  -- counters
  if position = PERIOD - 1 then
    position := 0;
    warm := true;
  else
    position := position + 1;
  end;
  if position % I_ = 0 then
    block := (block + 1) % BLOCKS;
  end;
  if draining then
    drain_x := drain_x + 1;
    if drain_x = wu then
      for l: location_t do
        assert isundefined(mem[l]) "old byte left at the restart";
      end;
      assert block = (drain_k + drain_x / I_) % BLOCKS "restart off block K";
      base := (base + drain_k * I_) % PERIOD;
      depth := drain_d;
      position := 0;
      block := 0;
      warm := false;
      draining := false;
      undefine drain_x;
      undefine drain_d;
      undefine drain_k;
      switched := true;
    end;
  end;
end;

-- one core_clk edge
procedure core_edge(take_req: boolean; take_rst: boolean; offer: boolean; pop: boolean);
var
  departs: boolean;
  beat_sent: boolean;
begin
  core_edges := core_edges + 1;
  sync_step(ring_rst_copy, ring_rst, take_rst);
  if core_rst then
    return;
  end;

  -- top credits
  if credit_pulse then
    assert credit < CREDITS "credit above the maximum";
    credit := credit + 1;
  end;

  -- partition side, one edge behind the top after a release
  if part_rst then
    assert !dl_xbar "beat sent to a partition in reset";
    part_rst := false;
  else
    if dl_input then
      assert fifo < CREDITS "beat into a full dl_fifo";
      fifo := fifo + 1;
    end;
    credit_pulse := false;
    if pop & fifo > 0 then
      fifo := fifo - 1;
      credit_pulse := true;
    end;
    dl_input := dl_xbar;
  end;

  -- input beat, taken only with a credit for its output
  beat_sent := false;
  if offer & credit > 0 then
    departs := false;
    for b: 1..BEAT do
      path_position(departs);
    end;
    if departs | MUTANT = 2 then
      credit := credit - 1;
      beat_sent := departs;
    end;
  end;
  dl_xbar := beat_sent;

  -- handshake, core end
  sync_step(req_sync, req, take_req);
  if ring_rst_copy.q & HANDSHAKE = 0 then
    seen := false;
    ack := false;
  elsif req_sync.q != seen then
    assert pending & !applied "access without a transfer";
    assert !isundefined(mbox.kind) "access with cleared mailbox";
    assert mbox = pending_packet "access with another packet";
    core_access(mbox);
    applied := true;
    seen := req_sync.q;
    ack := seen;
  end;
end;

-- one ring_clk edge, with the packet the host offers
procedure ring_edge(take_ack: boolean; take_rst: boolean);
begin
  core_edges := 0;
  sync_step(core_rst_copy, core_rst, take_rst);
  if ring_rst then
    return;
  end;
  sync_step(ack_sync, ack, take_ack);

  -- handshake, ring end
  if core_rst_copy.q & HANDSHAKE = 0 then
    if busy then
      dropped := true;
      pending := false;
    end;
    busy := false;
    req := false;
  elsif core_rst_copy.q & busy then
    dropped := true;
    busy := false;
    await_ack := true;
  elsif await_ack then
    if ack_sync.q = req then
      await_ack := false;
      pending := false;
    end;
  elsif busy & ack_sync.q = req then
    assert applied "acknowledge of a transfer never applied";
    busy := false;
    pending := false;
  elsif !busy then
    assert ack_sync.q = req "acknowledge without a transfer";
  end;

  -- host
  if host = SEND_CFG | host = SEND_ARM then
    if !busy & !await_ack & !core_rst_copy.q then
      busy := true;
      mbox.kind := host = SEND_CFG ? CFG : ARM;
      mbox.value := host = SEND_CFG ? NEW_D : host_k;
      req := !req;
      pending := true;
      pending_packet := mbox;
      applied := false;
      host := host = SEND_CFG ? SEND_ARM : CHECK;
    end;
  elsif host = CHECK & !busy & !await_ack then
    if dropped then
      dropped := false;
      host := SEND_CFG;
    else
      host := DONE;
    end;
  end;
end;

ruleset k: block_t do
  startstate "power up"
  begin
    core_edges := 0;
    host := SEND_CFG;
    host_k := k;
    ring_resets_left := RING_RESETS;
    core_resets_left := CORE_RESETS;
    ring_rst := false;
    busy := false;
    req := false;
    undefine mbox;
    dropped := false;
    sync_clear(ack_sync);
    sync_clear(core_rst_copy);
    await_ack := false;
    core_rst := false;
    part_rst := false;
    sync_clear(req_sync);
    sync_clear(ring_rst_copy);
    seen := false;
    ack := false;
    pending := false;
    undefine pending_packet;
    applied := false;
    core_clear();
  end;
end;

ruleset take_req: boolean do
  ruleset take_rst: boolean do
    ruleset offer: boolean do
      ruleset pop: boolean do
        rule "core_clk edge"
          core_edges < 6
        ==>
        begin
          core_edge(take_req, take_rst, offer, pop);
        end;
      end;
    end;
  end;
end;

ruleset take_ack: boolean do
  ruleset take_rst: boolean do
    rule "ring_clk edge"
      core_edges >= 3
    ==>
    begin
      ring_edge(take_ack, take_rst);
    end;
  end;
end;

-- resets, each held until the far end has seen it
rule "ring_rst_n asserted"
  !ring_rst & ring_resets_left > 0
==>
begin
  ring_resets_left := ring_resets_left - 1;
  ring_rst := true;
  busy := false;
  dropped := false;
  if HANDSHAKE = 0 then
    req := false;
    undefine mbox;
    sync_clear(ack_sync);
    sync_clear(core_rst_copy);
    pending := false;
  else
    await_ack := true;
  end;
end;

rule "ring_rst_n released"
  ring_rst & ring_rst_copy.q
==>
begin
  ring_rst := false;
  host := SEND_CFG;
end;

rule "core_rst_n asserted"
  !core_rst & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_rst := true;
  part_rst := true;
  if HANDSHAKE = 0 then
    seen := false;
    ack := false;
    sync_clear(req_sync);
    sync_clear(ring_rst_copy);
  end;
  core_clear();
end;

ruleset late: boolean do
  rule "core_rst_n released"
    core_rst & core_rst_copy.q
  ==>
  begin
    core_rst := false;
    part_rst := late;
    host := SEND_CFG;
  end;
end;

liveness "depth change completes"
  host = DONE & switched;

invariant "credits conserved"
  core_rst | part_rst |
  credit + (dl_xbar ? 1 : 0) + (dl_input ? 1 : 0) + fifo + (credit_pulse ? 1 : 0) = CREDITS;
