# Busselton-FEC

Busselton-FEC is the receive deinterleaver and Reed-Solomon decoder of an eight-line VDSL2 line
card in IHP SG13G2. The top level `fec_top` deinterleaves 16 latency paths through one shared
48 KB memory of twelve 512x64 SRAMs; four identical hardened partitions `fec_part` decode them
(RS over GF(256), up to 255 bytes with up to 16 check bytes) and return corrected bytes on one
32-bit stream. It is built for 118 MHz (8.47 ns) with a planned clock skew schedule.

The design is not signed off. The RTL was frozen at commit c5ae4d3 (the specification's "RTL
freeze": 706516d, then the two closure changes of 9202997 and db1d043, each for a listed failing
run) and has since changed four times, each with a test that fails on the RTL before it. The
mends of dfc8515 (runs/rtl_mends_dfc8515.rst): a fall of a path's EN cancels its depth change, a
depth change drains from the path's I and D at the arm, `PATH_CTRL.EN` acts on a beat when
`in_ready` takes it (and a beat still waiting when its path's settings are written is dropped), a
core reset clears `PATH_STAT`, and a ring reset can no longer load a node's mailbox. The mend of
d9c638e (runs/input_restart_mend.rst): a beat's restart is fixed at its handshake and travels with
it. The partition's codeword buffer of b84053f (runs/shared_block_buffer_plan.rst, the
specification's "Shared blocks"): the four paths share 68 blocks of four words, read in result
order, which carries runs of beats after a codeword end at one byte per cycle (the burst-run row
of the table below). The mend of 6108c68 (runs/cut_close_mend.rst): byte_feed holds each path's
close request until its close byte is sent, so a rise of `CW_CFG.EN` while the cut codeword's
close byte waits no longer loses that codeword's end.

No routed, signed-off layout of either level holds any of these four changes. The last finished
layouts are partition trial 7 after its third routed ECO round (SIGNOFF PASS at 48b9395, on
c5ae4d3's RTL; runs/part_trial_7.rst) and top trial 30 (SIGNOFF FAIL with 26 groups passing at
d6558a1, on make-signoff-1's top netlist of aa4ea00; runs/top_trial_16.rst). Every layout and
sign-off figure below that names an older run is of those RTLs; those databases are no longer on
this machine. The present RTL's layouts got this far (run s18, from a checkout of 6251485, whose
RTL equals 6108c68's):

- Partition trial 10 (runs/part_trial_10.rst, the flow of b26c065 with supply stacks two cuts wide)
routed to no detailed-route violation and no antenna net: the route took 1 h 32 min at 12
threads (trial 9: 107 violations after 4 h 30 min with the old stacks), then two antenna rounds
of 597 and 43 diodes, each routed again, 3 h 55 min in all. Its final database and GDS straight
from that route, without the routed ECO rounds, ran every sign-off group but bench, coverage,
mutants and record (runs/part_trial_10_signoff.txt): 23 groups pass, drc, lvs, antenna, ir,
routing, clocks, equiv and gatesim (24 of 24, the synthesized and the final netlist) among them,
every hold check passes (+0.018 ns at the worst, shift mode, fast corner), and setup (-0.907 ns on
96 endpoints, the byte feed's close and send decisions into the delay-line FIFO's count), 10 slew
and 15 capacitance pins are open. The flow's three routed ECO rounds were running on that route
when this was landed (the first round's repair read its own setup from -0.935 to -0.586 ns, with its 0.15 ns margin, and its route reached no violation, after which its antenna round of 20 diodes was routing at landing); the partition of the present RTL is not signed off.
- Top trial 32 (runs/top_trial_32.rst), synthesized from this RTL and built on trial 10's placed
views, reached global route with no overflow and a flow setup of -2.221 ns (TNS -761.1 ns, hold
-0.864 ns), after 8530566 took the path table's select off its H-tree (placement
-2.280 ns with it, -0.294 ns without); it is not routed, since the routed partition's views came
too late in run s18. The top's synthesized netlist of this RTL passes sign-off's 12 gate-level
runs, test_mode and test_mode_traffic among them (run s18); no top of this RTL has a final netlist.

Earlier trials of the changed RTL, each stopped short of a routed database: partition trial 8 of
dfc8515 (runs/part_trial_8.rst), partition trial 9 of b84053f (runs/part_trial_9.rst, 107
detailed-route violations after 20 passes with the old supply stacks) and top trial 31 of dfc8515
on trial 8's placed views (runs/top_trial_31.rst, global route, flow setup -1.472 ns). The routed
rounds that finished the last layouts are stages of the present flow and stay in it: the
partition's three (flow/eco_round.tcl and flow/eco_size.tcl; rounds 1 and 2 ran with the files
of 254950e and round 3 with those of 0a3d6ae), and the top's six (with flow/scan_links.tcl and
flow/clock_offsets.tcl; rounds 4 to 6 with the files of d356d74, 94893c8 and ae867bc). No script
or patch of the tree is left outside the flow.

`make signoff` has run once end to end from a clean clone (make-signoff-1, commit
aa4ea00, runs/make_signoff_1.rst): it built both levels to GDS at their frozen outlines, ran the
full sign-off in both modes at each level and every own target script, in 5 h 28 min. The
partition came out byte for byte as route-4 (runs/part_route_4.rst) and is SIGNOFF OPEN with 27
groups passing; setup, shift hold, clock-pin slew and capacitance are open. The top routed to
zero detailed-route violations and passed 20 groups, but was far from closed in timing,
electrical limits, antennas and the clock tree, with one drc marker and 8 lvs faults where its
wires meet the partitions' edges. That run is still the only `make signoff` of either level.

Since then the closure work has changed the RTL twice for listed failing runs (the clock gates'
test enable, and the partition's codeword buffer, whose staging FIFOs of db1d043 the shared blocks
have since replaced), written a clock budget into the
specification, and rebuilt the top's clock as a scripted trunk with its placement guide, fanout
trees and sign-off-view repair. The partition of the staged buffer's RTL routes at its frozen
outline (part-trial-7) and, after three incremental routed ECO rounds, the last of them resizing
only, is **SIGNOFF PASS** in a full `signoff run signoff/fec_part.toml --record` (29 groups, setup
+0.154 ns, hold +0.050 ns; part-trial-7-eco3, 48b9395). Its own clock-budget check still fails
(latest flop 2.104 ns against 1.80, skew 0.538 ns against 0.45), and its detailed route takes
4 h 15 min, so `make signoff` has not been run end to end on it: that layout was built stage by
stage, rounds 1 and 2 with the round files of 254950e and round 3 with those of 0a3d6ae. The top has been detail-routed on the signed-off
partition's views with the new LEF and trunk (top-trial-23) and taken one routed ECO round that
only resizes: sign-off setup -0.920 ns on 1,030 endpoints (-1.501 ns before the round), hold
-0.477 ns at the fast corner, 39 antenna nets (585 before), 161 clock pins over 150 ps, no lvs
fault at the partitions' edges and a clean drc. With the round's route session keeping unchanged
nets on their guides (top-trial-23-guides) every hold check of the top passes and setup reads
-0.866 ns on 1,013 endpoints. Top-trial-24, built by the top's flow of def5437 from
make-signoff-1's floorplan and netlist (bank port registers found through the placer's repeaters, clock gates split by
cluster, sizing at global route, one size round with guides kept), passes hold, every electrical
limit, lvs (the partitions taken as clean from the partition's own passing run on the same GDS)
and levels, with 7 clock pins over 150 ps. Two more routed rounds on it, a full repair and then a
size round that takes the shift mode's delay cells off the functional side of the scan links
(design review B17; top-trial-24-eco3), take sign-off setup from -1.066 ns on 1,808 endpoints to
-0.551 ns on 301 and the antenna nets from 42 to none, with every hold check, every electrical
item and drc still passing (lvs and levels pass once the partition is signed off again from the sign-off clone's own build folder). Setup (the address generator's base-to-write paths across
clock gates on different taps) and core_clk port skew (0.848 ns against 0.5) stay open, so the
top is not closed; a fourth round with the full repair strung 37 rebuffer cells in series on one
path (-1.612 ns, design review B18) and is not kept. Three more rounds on that layout (design
review B19 and B20: clock offsets at 143 clock gates from slack, port registers brought to their
clock's mean, then two size rounds that also move scan-link buffers; top-trial-30) bring the top to
its best sign-off so far, a full `signoff run signoff/fec_top.toml --record` (d6558a1,
runs/top_trial_30_signoff.txt): SIGNOFF FAIL with 26 groups passing, setup +0.094 ns, every
functional hold, electrical and clock item, lvs and levels passing; open are shift-mode hold on 4
scan links (-0.088 ns), the gate-level test_mode runs and one TopMetal1 spacing fault. These rounds
ran on one layout across flow versions, not from the floorplan in one go, and on make-signoff-1's
netlist, whose clock gates are open in test mode. The table below gives each target
against what has been measured, with the commit and run behind each figure; `signoff/pending`
lists every open item with its reason.

![fec_top at global route (top trial 16): four partitions along the north edge, twelve banks on end, the cells in the fields and the clock trunk in red](runs/fec_top_trial_16.png)

The top at global route in top-trial-16 (5,920 x 2,960 um, runs/top_trial_16.rst): the four
partitions along the north edge, the middle band below them, the twelve banks on end in six
columns with the routing channel between the two banks of each column, and the standard cells in
the fields, the address generator's cluster centred under the band. The scripted ``core_clk``
trunk is drawn in red as straight lines from each stage to its loads: the branch up the middle to
the four partition pins and the H-tree over the fields with its lines to the bank taps (routes
and fill are not drawn). The routed top of make-signoff-1 is in `runs/fec_top_make_signoff_1.png`. The placement of top-route-4 is in
`runs/fec_top_place_route4.png`, and the partition's routed layout (route-4, which
make-signoff-1 reproduced, 1,412 x 1,002 um, the buffer SRAM at the north edge) in
`runs/fec_part_route4.png`. The present RTL's partition, routed in part-trial-10, is in `runs/fec_part_trial_10.png`, and the partition of the shared blocks' RTL at global route (part-trial-9) in
`runs/fec_part_trial_9.png`. The partition of the staged buffer's RTL, routed in part-trial-7, is in
`runs/fec_part_trial_7.png`, and the routed top of top-trial-24-eco3 (macros, trunk and the core
rows, which fill covers) in `runs/fec_top_trial_24_eco3.png`, and of top-trial-30 in `runs/fec_top_trial_30.png`.

## Status

Figures at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty, scan flops
and clock gates in place. Sign-off figures come from the two `signoff run` steps of make-signoff-1
(runs/make_signoff_1.rst), whose partition equals route-4 (runs/part_route_4.rst); the others
from the flow's own reports or the project's scripts.

| target | limit | measured | commit, run |
|---|---|---|---|
| partition sustained rate (`bench_bytes_per_kcycle`, four aligned paths N=255 R=16) | >= 1000 | 1000 | 6108c68, `signoff run signoff/fec_part.toml --only lock,design,bench,coverage` (run s17); b84053f, `make bench` (run s16b) |
| partition rate, four aligned paths N=255 R=2 and R=0 | 1000 | 1000, 1000 | b84053f, `signoff run signoff/fec_part.toml --only lock,design,bench,coverage`, `test=rates` (run s16b) |
| partition rate, one path alone at N=255 R=16, R=2, R=0 | 1000 | 1000, 1000, 1000 | b84053f, `test=rates` (run s16b) |
| partition rate, one fast path beside three parked ones (R=16, R=2) | 1000 | 1000 each | b84053f, `test=rates` (run s16b) |
| partition rate, four paths of one partition at N=255 in turn, each taking a run of beats right after its codeword ends (every mix at one byte per cycle) | 1000 | 1000 with 16-beat runs at R=2 (`p_burst16_r2`) and 1000 with 8-beat runs at R=6 (`p_burst8_r6`) on the shared blocks; the fixed 64-word regions of dfc8515 gave 829 and 997 (and 1000 with 3-beat runs at R=4 and R=6, db1d043 `test=rates`) | b84053f, `checks/burst_rate.sh` (the partition bench's `bursts` run, run s16b); dfc8515 for the earlier figures |
| partition bench (12 runs, `rates`, `edges` with the cut codewords of `p_cut` and `p_cut_wait` and the block start of `p_block_stage`, and `test_mode` among them) | pass | pass (16 of 16 items), 1000 bytes per kcycle, bench cycles 16,624; `p_cut_wait` (a cut while the close byte waits for a result slot, EN set again 200 cycles later) fails on 7640665's RTL and passes on 6108c68's; each earlier new check fails on a faulty copy of the RTL | 6108c68, `signoff run signoff/fec_part.toml --only lock,design,bench,coverage` (run s17, runs/cut_close_mend.rst); b84053f before `p_cut_wait` (run s16b) |
| top bench (12 runs: `depth_changes` with the cancel and arm-again cases, `aligned` with EN at the handshake, the region move, settings writes with a beat waiting and a beat waiting while EN changes twice, `backpressure` with partition 0's result slots filled behind a held output, `reset_core` and `reset_all` reading PATH_STAT, `test_mode` and `test_mode_traffic` among them) | pass | pass (18 of 18 items), `top_bytes_per_kcycle` 3303; each new check fails on the RTL before its mend (c5ae4d3 or dfc8515) | d9c638e, `signoff run signoff/fec_top.toml --only lock,design,bench,coverage,mutants` (run i30); runs/rtl_mends_dfc8515.rst, runs/input_restart_mend.rst; with the shared blocks: pass (18 of 18), 3303, run s16 on b84053f's RTL |
| ring node under reset skew (unit bench, the flops that a ring reset reaches last forced) | no mailbox load, no write after the reset | pass (48 cases; 14 errors on c5ae4d3) | dfc8515, `make bench-unit` |
| mutants, fec_part | 26 of 30, 14 of 20 | pass, 30 of 30 and 17 of 20 (three survivors listed in signoff/pending) | 6108c68's RTL and bench (run s17, `--only mutants`); `make ci` from a clean clone of e799e7b (b84053f's RTL and bench) |
| mutants, fec_top | 26 of 30, 14 of 20 | pass, 29 of 30 (one set aside by the tool) and 19 of 20; two survivors that no legal input can show (signoff/pending) | 6108c68's RTL (run s17, `--only mutants`); `make ci` from a clean clone of e799e7b on b84053f's RTL; the same on d9c638e (run i30) |
| coverage, lines and branches | 90%, 90% | fec_part 99.9%, 98.5%; fec_top 99.8%, 98.6% (both on 6108c68's RTL, run s17; the same on b84053f's, runs s16b and s16) | `--only lock,design,bench,coverage` |
| partition logic cells | plan 29,000, at most 58,000 | 37,477 synthesized with the held close request (6108c68), under the ceiling; 32,115 (37,526 synthesized) with the shared blocks; 30,771 (35,998) with the staged buffer | partition trial 10 (run s18, runs/part_trial_10.rst); partition trial 9 (runs/part_trial_9.rst); 35dcd20 (runs/partition_buffer.rst) |
| partition of the present RTL (6108c68's), routed, before the routed ECO rounds | SIGNOFF PASS | detailed route to 0 violations in 1 h 32 min at 12 threads (71,215 after the first pass), then two antenna rounds (597 and 43 diodes) to 0 and no antenna net, 3 h 55 min in all (trial 9 with the old stacks: 107 after 20 passes); sign-off groups without bench, coverage, mutants and record: SIGNOFF FAIL, 23 pass (drc, lvs, antenna, ir, routing, clocks, equiv, gatesim 24 of 24 on the synthesized and final netlists); setup -0.907 ns on 96 endpoints, 10 slew and 15 capacitance pins (open); every hold passes (+0.018 ns) | part-trial-10 (run s18 from a checkout of 6251485, flow of b26c065; runs/part_trial_10.rst, runs/part_trial_10_signoff.txt) |
| partition global route with narrow supply stacks (present RTL) | 0 overflow | 0 tracks; Metal2 70.97% of 295,464 tracks, Metal4 60.38% (72.50% of 302,409 and 64.25% with the old stacks on the same tree, run s17); flow setup -0.647 ns, hold +0.055 ns, 75% | part-trial-10 (run s18, runs/part_trial_10.rst) |
| top of the present RTL at global route (partition trial 10's placed views) | 0 overflow, setup >= 0 | 0 tracks; flow setup -2.221 ns, TNS -761.1 ns, hold -0.864 ns (open; address generator `a_i` to `a2_read_address`, and the crossbar into partition 2); placement -0.294 ns with the path table's select off its H-tree (8530566), -2.280 ns with it | top-trial-32 (run s18, runs/top_trial_32.rst) |
| top gate-level runs on a netlist of the present RTL | pass | 12 of 12 on the synthesized netlist, `test_mode` and `test_mode_traffic` among them; no final netlist (open) | top-trial-32's synthesis (run s18, `signoff run signoff/fec_top.toml --only gatesim`) |
| partition global route with the staged buffer and the new tree | 0 overflow | 0 tracks after 3 rounds at 71% utilization after the tree (634 in part-trial-6 at 77%); gated-branch buffers downsized, vertical derating 0.05 and none | part-trial-7 (f92843f and 2735236, runs/part_trial_7.rst) |
| partition routed with the staged buffer (no routed ECO), sign-off groups | SIGNOFF PASS | drc, lvs, routing, antenna, ir, power, grid, equiv, clocks (latency 1.823 ns, skew 0.581 ns, clock pins 141.4 ps) pass; setup -0.414 ns on 90 endpoints, 23 slew and 12 capacitance pins (open); every hold passes (shift fast +0.004 ns); detailed route took 4 h 15 min | part-trial-7 (2735236 flow, `signoff run ... --only` without the bench groups, runs/part_trial_7.rst, runs/part_trial_7_signoff.txt) |
| partition routed with the staged buffer and three routed ECO rounds, full sign-off run | SIGNOFF PASS | SIGNOFF PASS: 29 groups pass (bench, mutants, coverage, gatesim, drc, lvs, routing, antenna, ir, slack, clocks, electrical and goals among them), setup +0.154 ns and hold +0.050 ns at their worst, 15 figures recorded; the third round only resizes (15 cells and 3 leaf clock drivers) and routes 68 nets again, 13 of them on guides over their pins in place of the detours that the second round's nets took. After round 2: 25 groups pass, setup -0.021 ns, 8 slew and 8 capacitance pins, 5 clock pins at 151.47 ps; after round 1: 26 groups pass, setup -0.157 ns | part-trial-7-eco3 (round files of 0a3d6ae on part-trial-7-eco2; `signoff run signoff/fec_part.toml --record` from a clone of 48b9395; runs/part_trial_7.rst, runs/part_trial_7_eco3_signoff.txt) |
| top logic cells | plan 63,000, at most 126,000 | 62,622 (pass against the corrected plan; sign-off's size group last ran against the old ceiling) | trial-5 (runs/top_route_1.rst), make-signoff-1 |
| placed WNS, fec_part | >= -0.42 ns (trial) | +0.445 ns | route-2 placement |
| placed WNS, fec_top | >= -0.42 ns (trial) | -0.132 ns | trial-5 on 706516d (-0.363 ns in trial-4) |
| fec_part full sign-off run, both modes | SIGNOFF PASS | SIGNOFF PASS (29 groups, 22 minutes at 6 jobs; again with the same layout under a clone's build folder, so that its report lists the GDS for the top's levels check: 30 groups pass, 26 minutes at 4 jobs, def5437; and so again from a clone of 92ba641, 30 groups, 27 minutes); make-signoff-1 was SIGNOFF OPEN with 27 groups passing (slack, clocks, electrical open) | part-trial-7-eco3 (48b9395, runs/part_trial_7.rst); make-signoff-1 (aa4ea00, runs/make_signoff_1.rst) |
| fec_part routed: DRC, LVS, antenna, IR, grid | clean | pass | part-trial-7-eco3 sign-off run (48b9395); route-4 and make-signoff-1 before it |
| fec_part setup, sign-off | >= 0 | +0.154 ns (-0.468 ns on 14 endpoints in route-4 and make-signoff-1) | part-trial-7-eco3 sign-off run (48b9395) |
| fec_part hold, sign-off | >= 0 | +0.050 ns at the worst, both modes and every corner (shift -0.082 ns in route-4) | part-trial-7-eco3 sign-off run (48b9395) |
| fec_part slew, capacitance | Liberty limits | no miss at any corner (8 slew and 8 capacitance pins after round 2; 8 over 300 fF in route-4) | part-trial-7-eco3 sign-off run (48b9395) |
| partition clock tree: insertion, skew | <= 5.1 ns, <= 0.6 ns | 3.512 ns, 0.736 ns slow (skew open); 1.451 ns, 0.341 ns fast | route-4 and make-signoff-1, `checks/clock_tree.tcl` on its sign-off parasitics |
| partition clock tree against the budget (route 5e, old netlist) | pin to flops 1.35 to 1.80 ns, skew <= 0.45 ns | flops 1.628 to 2.123 ns with the 5% derate (about 2.02 ns latest nominal), skew 0.494 ns derated (about 0.47 nominal), clock pins 97.9 ps at typical (open against the budget; within the requirements' 5.1 and 0.6 ns) | route-5e (35dadb9 flow on route 4's placement and netlist, runs/part_route_5.rst), flow extraction scaled as sign-off scales it |
| partition clock tree against the budget (staged buffer's RTL, three routed ECO rounds) | pin to flops 1.35 to 1.80 ns, skew <= 0.45 ns | flops 1.567 to 2.104 ns at the slow corner, skew 0.538 ns (open); SRAM ports -1.193 and -1.221 ns against their port registers (pass), input hold +0.308 and +0.282 ns at the fast corner, port registers spread 0.159 and 0.166 ns against 0.10 (open); clock-pin slew 0.111 ns at the typical corner (pass) | part-trial-7-eco3 (runs/part_trial_7.rst), `checks/clock_tree.tcl` with that sign-off run's parasitics at three corners |
| partition sign-off slack, clocks, electrical (routes 5e and 5f) | pass | route 5e read setup -0.112 ns, every hold passing, clocks passing, but 46 nets that its incremental ECO made had no wire; route 5f, the fixed round with them routed, reads setup -0.942 ns on 186 endpoints and 21 slew and 7 capacitance pins on the round's own buffers (open); the flow is back on the full routed ECO, not yet run on the new tree | route-5e and route-5f (runs/part_route_5.rst), `signoff run ... --only slack,clocks,electrical` |
| SRAM clock offset against the -1.2 ns plan | within 0.15 ns at the slow corner, hold at its inputs at the fast one | partition -1.185 ns slow (pass), -0.500 ns fast with input hold +0.174 ns (route-5e); top banks -0.576 to -2.061 ns slow, -0.169 to -0.809 ns fast, bank 5's inputs missing hold (make-signoff-1, 4 of 12 within 0.15 ns) | route-5e (runs/part_route_5.rst) and make-signoff-1, `checks/clock_tree.tcl` |
| partition hold buffers | <= 10% of cell area | 0.52% (258 cells) | route-4 and make-signoff-1, `checks/hold_buffer_area.tcl` |
| top clock tree: insertion, level skew | <= 3.0 ns, <= 0.8 ns | 6.163 ns, 2.797 ns slow; 2.719 ns, 1.281 ns fast (open); partition flops up to 6.423 ns against 5.1 | make-signoff-1 (aa4ea00, runs/make_signoff_1.rst), `checks/clock_tree.tcl` with sign-off parasitics |
| top scheduled offsets only at SRAM pins and loop registers | offsets planned, within 0.15 ns, with their reasons | open: top-trial-30's setup (+0.094 ns) rests on 148 offsets ahead of clock gates (0.105 to 0.914 ns slow on top-trial-28) that the routed rounds set from slack and the plan does not hold, so their registers count as unscheduled; `checks/clock_tree.tcl` has not run on top-trial-30 (its insertion and level skew are not measured; the figures in the row above are make-signoff-1's) | top-trial-28 and top-trial-30 (runs/top_trial_16.rst); `top_clock_gate_offsets` in signoff/pending |
| top clock trunk at global route (estimate, no derates) | budget: partition pins 1.00 +-0.03 ns, registers 2.30 to 2.85 ns | top-trial-24 (gates split by cluster): partition pins 1.828 to 1.844 ns; registers 2.52 / 2.74 / 3.11 ns (p10 / p50 / p90), latest 3.66 ns (open); top-trial-23: partition pins 1.681 to 1.694 ns; registers 2.51 / 2.81 / 3.50 ns, latest 4.73 ns; no clock driver copies (trial 20 had nine, the dmt_clk mux's among them) | top-trial-24 (e91161d), top-trial-23 (6b8b695); runs/top_trial_16.rst, global-route parasitics |
| top global route overflow | 0 | 0 tracks (top-trials 16 to 23; 530 in make-signoff-1) | top-trial-23 (6b8b695, runs/top_trial_16.rst) |
| top setup at global route (estimate, sign-off's functional view) | >= 0 | top-trial-26 (trial 24's tree, scan links split before the shift-mode hold repair): -0.953 ns, TNS -337.8 ns, worst hold -0.050 ns (open); top-trial-24: -0.989 ns, TNS -538 ns after the sizing at global route (-1.794 ns, TNS -847 ns as routed), worst hold -0.138 ns (open); top-trial-23: -1.099 ns, TNS -210 ns, worst hold -0.686 ns (open; -1.725 / -620 / -0.531 ns in top-trial-22 on route-4 views, -1.334 / -731 / -1.244 ns in top-trial-20) | top-trial-26 (310ebcc), top-trial-24 (e91161d, def5437), top-trial-23 (6b8b695); runs/top_trial_16.rst |
| top antenna repair at global route | none left | top-trial-24-eco3: no net over the ratio in sign-off's antenna group (42 after trial 24's first routed round; its third round took two antenna rounds, 10 and 2 nets); before: trial 23: 1,577 violations, 1,394 jumpers on 1,243 nets and 533 diodes, 35 nets left at global route; trial 22 detail-routed: 610 nets over the ratio in sign-off's antenna group (open; the top takes no antenna round after detailed routing) | top-trial-24-eco3 (runs/top_trial_24_eco3_signoff.txt); top-trial-23 and top-trial-22 (6b8b695, runs/top_trial_16.rst) |
| bank read cycles, no contention | <= 5 | 5 (RTL simulation) | 0be0520, `checks/bank_read_latency.sh` |
| control outputs known after reset (Icarus) | none unknown | 0 unknown at both levels | 706516d, `checks/four_state_reset.sh` |
| scan shift through every chain | all chains | partition: 4 of 4 chains, 6,513 of 6,513 flops; top: 20 chains, 36,563 of 36,563 with its partitions | af8fbe4, `checks/scan_shift.sh` (flop outputs delayed 0.1 ns), in make-signoff-1 (aa4ea00) |
| scan enable of every scan flop from scan_en (proof of the SCD false path), and of every clock gate | all flops and gates | partition 6,513 of 6,513; top with its partitions 36,563 of 36,563 flops; the gates are judged from 9202997 on and have not yet run on a netlist of that RTL | 032d50b, `checks/scan_enable.py`, in make-signoff-1 (aa4ea00) |
| top sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL: 20 groups pass, routing among them now; routing fails only on its stale pending row (removed) and record on the figures of top-route-4 (listed); size, antenna, drc, lvs, slack, clocks, electrical and levels open | make-signoff-1 (aa4ea00, runs/make_signoff_1.rst), 50 minutes at 6 jobs |
| top sign-off groups, top-trial-23 detail-routed on the signed-off partition's views, with one routed ECO round that only resizes | pass | structure, placement, macros, grid, parasitics, corners, equiv, power, routing and ir pass; setup -0.920 ns on 1,030 endpoints (-1.501 ns on 1,367 before the round); functional hold -0.338 ns slow and -0.477 ns fast (-0.429 and -0.178 before), shift hold -0.501 ns (-0.978); 20 slew and 1 capacitance pins; 161 clock pins over 150 ps (worst 1,879.7 ps on a rerouted context-clock leaf), port skew 1.080 ns core_clk; 39 antenna nets (585 before the round); lvs: no edge fault with the new LEF (11 of 12 items before and after the round; the open item needs the partition's own run on the same GDS); drc clean (every item passes after the round; make-signoff-1's M4.b marker at a partition's edge is gone) | top-trial-23 (route d5384e8; round 7596ff8; `signoff run signoff/fec_top.toml --only` from a clone of 48b9395; runs/top_trial_16.rst, runs/top_trial_23_eco_signoff.txt) |
| top sign-off groups, top-trial-23's size round routed again with the unchanged nets kept on their guides | pass | hold passes in both modes at every corner (functional +0.034 ns fast, shift +0.014 ns fast); no pin over its capacitance limit; setup -0.866 ns on 1,013 endpoints; 18 slew pins (bank 6's SRAM mask inputs over their own 0.595 ns); 162 clock pins over 150 ps (worst 677.5 ps at a bank port register 2 mm from its bank), port skew 1.096 ns core_clk and 0.688 ns dmt_clk; 25 antenna nets; lvs 11 of 12 items (the open one inside fec_part); routing, ir, power, grid, equiv, structure, placement, macros, corners, parasitics pass; drc clean (every item passes, 60 min at 4 jobs) | top-trial-23-guides (eco_round.tcl of e91161d; `signoff run signoff/fec_top.toml --only` from a clone of def5437; runs/top_trial_16.rst, runs/top_trial_23_guides_signoff.txt) |
| top sign-off groups, top-trial-24 (the top's flow of def5437 from make-signoff-1's floorplan and netlist: bank port registers, gates split by cluster, sizing at global route, one size round with guides kept) | pass | hold passes in both modes at every corner (functional +0.048 ns fast, shift +0.042 ns fast); every electrical item passes (no slew or capacitance pin); lvs passes every item and levels passes (the partition's own passing run on the same GDS); setup -1.066 ns on 1,808 endpoints (open); 7 clock pins over 150 ps (worst 194.7 ps); port skew core_clk 0.850 ns slow (open), dmt_clk 0.130 ns; 42 antenna nets (open); routing, ir, power, grid, equiv, structure, placement, macros, corners, parasitics pass; drc clean (every item passes, 63 min at 4 jobs) | top-trial-24-eco1 (def5437; `signoff run signoff/fec_top.toml --only` from a clone of def5437; runs/top_trial_16.rst, runs/top_trial_24_signoff.txt) |
| top sign-off groups, top-trial-24-eco3 (trial 24 after a second routed round with the full repair and a third that only resizes, takes the shift mode's delay cells off the functional side of the scan links and gives those links a buffer of their own) | pass | setup -0.551 ns on 301 endpoints, 43.8 ns in all (open; -1.066 ns on 1,808 after the first round); every hold check passes (+0.050 ns, shift fast); every electrical item passes; no antenna net (42 after the first round); 7 clock pins over 150 ps (194.7 ps); port skew core_clk 0.848 ns slow (open); routing, ir, power, grid, equiv, structure, placement, macros, corners, parasitics pass; lvs (11 of 11 items) and levels pass in a run of their own after the partition's run from the clone's own build folder (SIGNOFF PASS, 30 groups); drc clean (every item passes, 60 min at 4 jobs). A fourth round (top-trial-24-eco4, full repair again) read -1.612 ns on 155 endpoints, a chain of 37 rebuffer cells on its worst path, and is not kept | top-trial-24-eco3 (rounds of def5437, 310ebcc and 92ba641; `signoff run signoff/fec_top.toml --only` from a clone of 92ba641; runs/top_trial_16.rst, runs/top_trial_24_eco3_signoff.txt) |
| top sign-off groups on the scripted trunk, detail-routed without a routed ECO (route-4 partition views) | pass | structure, placement, macros, grid, parasitics, corners pass; setup -2.915 ns on 1,704 endpoints and hold -1.167 ns (slack), 13 slew and 9 capacitance pins (electrical), 121 clock pins over 150 ps and port skew 1.162 ns (clocks), 610 antenna nets, 11 lvs faults at the partitions' south edges from route 4's old LEF (open); routing passes (run alone); drc stopped unfinished after 61 minutes, not known | top-trial-22 (6b8b695 tree, `signoff run ... --only`, runs/top_trial_16.rst) |
| top full sign-off run, top-trial-30 (rounds 4 to 6 on top-trial-24-eco3) | SIGNOFF PASS | SIGNOFF FAIL: 26 groups pass (setup +0.094 ns, functional hold, electrical, clocks incl. port skew and clock-pin slew, lvs, levels, equiv, antenna, ir); open: shift hold -0.088 ns on 4 links, gate-level test_mode and test_mode_traffic, one TM1.b spacing fault | d6558a1, `signoff run signoff/fec_top.toml --record` (runs/top_trial_30_signoff.txt) |
| top setup and hold, sign-off | >= 0 | setup -4.668 ns on 2,401 endpoints; functional hold -0.521 ns (bank 5's SRAM inputs); shift output hold -2.944 ns (open) | make-signoff-1 (aa4ea00, runs/make_signoff_1.rst) |
| top detailed route | 0 violations | top-trial-24: 0 after 10 passes, 1 h 25 min at 8 threads (117,626 after the first), 16.53 m after the round; the round's reroute 0 after 6 passes and its antenna round 0 after 9; top-trial-23: 0 after 9 passes, 1 h 24 min (115,409 after the first), 16.55 m | top-trial-24, top-trial-23 (runs/top_trial_16.rst); top-trial-22 1 h 22 min; make-signoff-1 0 after 29 passes |
| flat timing across the hierarchy | >= 0 | boundary setup -1.787 ns (scan input into a partition's ring node), hold -0.492 ns; overall setup -4.668 ns, hold -3.211 ns (open) | make-signoff-1 (aa4ea00, runs/make_signoff_1.rst), `checks/flat_timing.tcl` |
| TopMetal2 spacing on the top GDS | no violation | pass (59 lines) | make-signoff-1 (aa4ea00, runs/make_signoff_1.rst), `checks/tm2_spacing.py` |
| top hold buffers | <= 10% of cell area | 0.89% (878 cells) | make-signoff-1 (aa4ea00, runs/make_signoff_1.rst), `checks/hold_buffer_area.tcl` |
| IR drop summed over both levels | <= 2.5% | 0.201% (VDD; top 2.02 mV, partition 0.39 mV) | make-signoff-1 (aa4ea00, runs/make_signoff_1.rst), `checks/ir_sum.py` |
| `make signoff` end to end | one run | run once from a clean clone: both levels to GDS, both sign-off runs and all 15 steps to their end in 5 h 28 min; make exits 2 (a recipe failed), since the open sign-off groups and three own checks (both clock trees, flat timing) fail | make-signoff-1 (aa4ea00, runs/make_signoff_1.rst) |

## Repository

| folder | content |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| model/ | Python reference model and the case generator |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbenches and unit benches |
| tests/ | model tests (`tests/model`), generated bench cases (`tests/cases`) |
| constraints/ | SDC for each level and mode |
| flow/ | synthesis settings and the team's Tcl stages |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and layout pictures |

## Testing

The test command is `make ci`. It runs the model's unit tests, the check scripts' bad-input
tests, the sign-off command's `lock`, `design`, `bench` and `coverage` groups and the mutants at
both levels, the ring node's unit bench in Icarus Verilog (`make bench-unit`, which forces the
flops that a ring reset reaches last), the flow of `fec_part` through global placement with the floorplan check, and the
early sign-off at both levels. `.ci/run` installs what these use and calls it. `make signoff`
rebuilds every level to GDS and runs the full sign-off and the project's own target scripts;
its one run so far took 5 h 28 min at 13 flow threads (`make signoff THREADS=6
FLOW_THREADS=13`, six sign-off jobs, since one DRC deck of the top has needed 22 GB). It now also
writes the hand-off views of both levels (`make handoff`, under `build/handoff`) and the skew
schedule and hold-buffer reports; `make handoff` has so far run only on copies of make-signoff-1's
databases (7 min at 2 threads).

Tools used: the `signoff` command of this machine (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with its built-in slang frontend, Verilator 5, Icarus Verilog,
KLayout, Python 3, and rumur for the Murphi models (`make model`, outside CI). The only process
kit is IHP SG13G2 in `$PDK_ROOT`.
