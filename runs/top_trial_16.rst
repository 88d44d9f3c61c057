Top trial 16: clock nets on Metal4 and above, repair aimed at 0.75 ns slew
==========================================================================

Trial 16 placed the top again from trial 14's global placement with the settings of commit
5c073af (6 threads): the repair aims at a slew of 0.75 ns instead of the kit's 2.5 ns, keeps 0.3 ns
of setup margin, models clock wires on Metal4 in the tree step, aims the registers at 2.3 ns, and
global routing keeps clock nets to Metal4 and above. It stopped at global routing.

Placement and tree
------------------

The slew target added 17,106 buffers at placement (13,418 in trial 15) and took the placed TNS in
the flow's own view from -164.9 to -8.5 ns. On the Metal4 model the trunk put the registers at a
mean of 2.764 ns, above the 2.3 ns aim, so no delay stages went in at the root, and the bank taps
needed none either. The six columns' SRAM chains came within 0.002 to 0.149 ns of their targets.
The repair after the tree left -1.729 ns on 263 endpoints. Its worst path runs through a string of
about 50 rebuffer cells that the placement repair had built on one of the address generator's
context paths while it chased the 0.3 ns margin in the flow's view.

Global route
------------

::

    TopMetal1         366382         62153           16.96%             0 /  0 /  0
    Total          9071299       2444298           26.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 20129464 um

Read with global-route parasitics in sign-off's functional view:

=================================== ====================== ======================
Figure                              trial 15               trial 16
=================================== ====================== ======================
overflow                            2                      0
setup WNS / TNS, core_clk           -3.160 / -1,945 ns     -3.366 / -749 ns
hold WNS                            -1.049 ns              -0.590 ns
partition core_clk pins             1.93 to 2.35 ns        1.738 to 1.760 ns
top registers p10 / p50 / p90       3.37 / 3.78 / 4.38 ns  2.45 / 2.76 / 3.16 ns
latest top register                 5.23 ns                3.78 ns
bank SRAM clock pins                2.24 to 3.17 ns        1.20 to 1.89 ns
=================================== ====================== ======================

Keeping clock nets on Metal4 and above brought the routed trunk close to its model: the four
partition pins lie within 0.022 ns of each other and half of the top's registers within the
budget's window. The worst setup paths are the address generator's context paths with the
rebuffer string (-3.37 and -2.86 ns); the crossbar's select paths no longer lead. The latest
registers are those behind two levels of clock gates (the address generator's ``l_step`` behind
``u_l_gate`` and a second gate), whose inner gate is not split by leaf.

Next: the 0.3 ns margin only in the repair after the tree, where the view is sign-off's (trial 17),
and the inner gates split as the outer ones are.

Trial 17
--------

Trial 17 (a26c80f, 7 threads) kept trial 16's settings but the 0.3 ns setup margin applies only
in the repair after the tree, in sign-off's view, and global routing ran its first antenna round.
Placement WNS in the flow's view went from -1.701 to -0.828 ns (TNS -8.5 to -5.5 ns), and the
repair after the tree ended at -0.971 ns on 171 endpoints. The string of rebuffer cells is still
there (42 cells on the worst path), so the placement repair's margin was not its cause; its
path launches from registers behind two levels of clock gates at 3.82 ns into a capture at
2.52 ns. Global routing took 30 rounds to 0 overflow in 8 minutes; its antenna round found
1,784 violations, moved 1,384 nets to other layers with 1,561 jumpers and put 596 diodes on the
489 left, inside the same step (the step took 14 minutes from the access copy to the written
database).

=================================== ====================== ======================
Figure                              trial 16               trial 17
=================================== ====================== ======================
overflow                            0                      0
setup WNS / TNS, core_clk           -3.366 / -749 ns       -3.074 / -475 ns
hold WNS                            -0.590 ns              -0.417 ns
partition core_clk pins             1.738 to 1.760 ns      1.828 to 1.850 ns
top registers p10 / p50 / p90       2.45 / 2.76 / 3.16 ns  2.50 / 2.86 / 3.33 ns
latest top register                 3.78 ns                4.07 ns
bank SRAM clock pins                1.20 to 1.89 ns        1.29 to 1.83 ns
=================================== ====================== ======================

The five worst setup endpoints are all the address generator's (w_context, a_lane, slow_active),
fed from registers behind the inner gates. The cause to take on next is that inner level of
gating: its gates are not split by leaf and their trees start 1.3 ns after the outer gates' taps.
Timing is not near enough for detailed routing, so no top with the trunk has been routed yet.

Trials 18 and 19
----------------

Trial 18 placed the top again from trial 14's global placement with the flow of 4ddec41 and
built the tree and global route with that of c07b38a (6 threads, route-4 partition views): every setup repair now takes out chains of four or more
rebuffer cells in series and repairs what is left without buffering (``flow/setup_repair.tcl``).
The placement repair had strung the same two chains as in trial 17 (42 and 31 cells, 73 in all);
they went, and the second pass left none. The repair after the tree made two more (54 cells),
which went too, and ended at -0.001 ns in sign-off's functional view (-0.971 ns in trial 17).
Downsizing the trees below the gates, as the partition now does, was tried in the tree step and
put the registers' mean at 3.051 ns against 2.780 ns without it, so the top keeps the builder's
sizes (4ddec41 tried it, c07b38a took it back). Trial 19 is trial 18's tree with the global routing
of 4ff778d, which keeps the worst tenth of the nets by slack off the congestion rounds' detours
(GRT_CRITICAL_NETS = 10). Both stopped at global routing.

Read with global-route parasitics in sign-off's functional view:

=================================== ====================== ====================== ======================
Figure                              trial 17               trial 18               trial 19
=================================== ====================== ====================== ======================
overflow                            0                      0                      0
setup WNS / TNS, core_clk           -3.074 / -475 ns       -2.340 / -336 ns       -1.805 / -373 ns
hold WNS                            -0.417 ns              -0.876 ns              -0.375 ns
partition core_clk pins             1.828 to 1.850 ns      2.485 to 2.507 ns      2.076 to 2.098 ns
top registers p10 / p50 / p90       2.50 / 2.86 / 3.33 ns  2.38 / 2.71 / 3.16 ns  2.62 / 2.93 / 3.34 ns
latest top register                 4.07 ns                3.88 ns                4.02 ns
bank SRAM clock pins                1.29 to 1.83 ns        1.13 to 1.92 ns        1.40 to 2.03 ns
=================================== ====================== ====================== ======================

The worst path is now the crossbar's select into ``u_xbar/dl_data``: a ``sg13g2_buf_1`` drives
0.379 pF (2.39 ns of slew) on a net of one load whose pins lie 455 um apart, because its global
route goes round a 1.9 mm loop; the next loads of the same select tree carry 0.3 pF on a buf_2.
The global-route step reports 112 pins over their limits, almost all inputs of bank 6, whose pin
edge faces west while its tie cells and mask drivers were placed east of it, so those nets go
round the bank. The repair on global-route parasitics is still off for the top: started on trial
19's routes (repair_design with the flow's margins), it printed no progress line in 15 minutes
and was stopped. The partition pins moved from 1.85 to 2.1 and 2.5 ns between trials with the
same trunk script, with the spine's two upper segments routed on other layers; that is not
explained yet. Trial 19 is not detail-routed.

Trial 20
--------

Trial 20 (7b5d176, 6 threads, route-4 partition views) placed the top from its grid again: after
global placement, the registers and tie cells on each bank's pins (2,472 cells) go beside the pins
that they connect to, just outside the bank's halo (``flow/fec_top/bank_ports.tcl``). A first try
with a strip region 40 um deep along each bank's pin edge made the global placer diverge
(GPL-0305), so the cells are moved once global placement is done and the detailed placer spreads
them. The placement repair again took out two rebuffer chains (73 cells). Global route in
sign-off's functional view:

=================================== ====================== ======================
Figure                              trial 19               trial 20
=================================== ====================== ======================
overflow                            0                      0
setup WNS / TNS, core_clk           -1.805 / -373 ns       -1.334 / -731 ns
worst hold, any group               -0.375 ns              -1.244 ns
partition core_clk pins             2.076 to 2.098 ns      1.598 to 1.620 ns
top registers p10 / p50 / p90       2.62 / 2.93 / 3.34 ns  2.39 / 3.03 / 3.56 ns
latest top register                 4.02 ns                4.30 ns
bank SRAM clock pins                1.40 to 2.03 ns        1.18 to 2.09 ns
pins over their limits (flow's      112                    38 (23 of them bank 6's
global-route report)                                       mask inputs)
=================================== ====================== ======================

The worst setup endpoints are now the bank scheduler's clock-gate enables (banks 10 and 7) and
the address generator's context registers; the TNS doubled and the registers' spread widened,
so the moved port cells changed the taps' loads as well as the banks' nets. The hold of -1.244 ns
is not in the core_clk group, whose worst is -0.154 ns at partition 1's dl_data input; it was not
traced further in this session. Trial 20 is not detail-routed.

Trials 21 and 22: no clock driver copies
----------------------------------------

Trial 20's hold of -1.244 ns was the tree builder's doing. Ahead of building, the builder copies
the driver of a clock net once for each group of its loads that lies far from the rest (its gate
cloning), and when its nets are given by name, as the top gives them, it builds no tree below the
copies. In trial 20 it had copied the dmt_clk mux: one copy drove the 96 north tone registers
directly (1.32 ns of slew, 3.5 ns of insertion, hold -1.008 ns from ``tone_in``), another the
lockup latch. It had also copied the ring_clk mux (one copy on a partition's ring clock pin) and
four bank taps, whose copies drove 19 registers each with no buffer. The tree step (6b8b695) now
holds every clock gate, clock mux and the driver of each of the builder's nets FIRM while it runs,
since the builder leaves a fixed driver alone.

Both trials start from trial 20's placed database (route-4 partition views, 4 threads). Trial 21
held the gates where the placer had left them, and at the tree step the latest register came
1 ns later than in trial 20 (4.73 against 3.76 ns), since the builder had also moved each gate to
the centre of its loads; it was stopped there. Trial 22 first moves each gate to the mean of its
loads' pins: no copy was made, the latest register at the tree step was 3.46 ns and the trunk
delay's registers 2.850 ns against 2.300. Global route in sign-off's functional view:

=================================== ====================== ======================
Figure                              trial 20               trial 22
=================================== ====================== ======================
overflow                            0                      0
setup WNS / TNS, core_clk           -1.334 / -731 ns       -1.725 / -620 ns
worst hold, any group               -1.244 ns (dmt_clk)    -0.531 ns (core_clk,
                                                           u_addr_gen rq_tag)
partition core_clk pins             1.598 to 1.620 ns      1.847 to 1.865 ns
top registers p10 / p50 / p90       2.39 / 3.03 / 3.56 ns  2.32 / 2.72 / 3.50 ns
latest top register                 4.30 ns                4.22 ns
bank SRAM clock pins                1.18 to 2.09 ns        1.51 to 2.26 ns
=================================== ====================== ======================

The worst setup path runs from ``u_addr_gen/f1_raw[19]`` through a hold buffer of the tree step's
repair (dlygate4sd3, 0.80 ns) and two placement buffers of size 1 on 0.19 and 0.27 pF (0.93 and
1.23 ns), which the top does not repair at global route (GRT_REPAIR = 0).

Trial 22 detail-routed
----------------------

Trial 22 went on to detailed routing (8 threads, 1 h 22 min with other runs on the machine):
116,139 violations after the first pass, none after the ninth, and 610 nets over the antenna
ratio, since the top takes no antenna round after detailed routing (DRT_ANTENNA_ROUNDS = 0).
Without a routed ECO it went to fill and stream-out, and ``signoff run signoff/fec_top.toml -j 4
--only structure,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,
electrical`` ran on it (route-4 partition views and GDS, so its partition figures are route 4's):

=================================== ==========================================================
Group                               result
=================================== ==========================================================
structure, placement, macros, grid, pass
parasitics, corners
antenna                             open: 610 nets over the ratio (worst 426.5 on Metal4 at
                                    u_xbar/bypass_q[1] SCD)
slack                               open: setup -2.915 ns on 1,704 of 12,811 endpoints (2,301
                                    ns in all), u_addr_gen/rq_same_bank[4] to a bank
                                    scheduler's clock gate; hold -1.167 ns on 238 (slow) and
                                    -0.724 ns on 265 (typical), in u_addr_gen
electrical                          open: 13 slew pins (worst 1.252 ns at u_bank6/u_sram/A_BM
                                    [39]), 9 over 300 fF (worst 417.8 fF at place46464 X);
                                    make-signoff-1 had 2,454 and 1,259
clocks                              open: 121 clock pins over 150 ps at the typical corner
                                    (worst 563.8 ps at u_addr_gen/context_mem[1989] CLK);
                                    port skew 1.162 ns on core_clk (out_merge's port registers
                                    at 1.83 ns against a mean of 3.00), 0.685 ns on dmt_clk,
                                    1.641 ns on scan_clk in shift
=================================== ==========================================================

The drc and routing groups did not finish in that run: the kernel's out-of-memory killer ended it
after 48 minutes, with a detailed route and a CI run beside it on the machine. They ran again
alone (``--only drc,routing``, 2 jobs): routing passes (6 of 6 items: no open, no short, every
net routed). The drc group was still in its tiled main deck after 61 minutes (one klayout
process at 11 GB) and was stopped so that the session could land, so the top's drc on this
layout is not known.

The lvs group found 11 faults where a top wire touches a partition's Metal3 just inside its south
edge (y 1,947.54 um, at x 3,631.42, 3,673.68, 3,696.75, 2,185.44, 2,240.40 um and six more), and
its inside item asks for the partition to be signed off first. The route-4 views that trials 20
to 22 took were written before the hand-off LEF's fix (design review B4): their LEF still pulls
the Metal3 and Metal4 obstructions 1.5 um inside the outline, so these faults are that LEF's and
do not test the fix; trial 23 takes the new LEF, which blocks to the outline.

The routed top reads 1.2 ns worse in setup than its global-route estimate (-2.915 against -1.725
ns): the extracted wires of several clock and data nets are much longer than the estimate, for
example the address generator's request gate (sg13g2_slgcp_1) now drives 0.318 pF to its root
buffer (2.0 ns of slew). The ECO round was tried on it: its repair read -8.464 ns with the scan
enable's case analysis lifted (tone_out paths of dmt_clk first), reached -7.552 ns by resizing
165 cells and putting 29 buffers, and put 573 hold buffers (hold -1.472 to -0.126 ns); its
legalizer moved 1,693 cells, and the route session was stopped for want of time.

Trial 23: the top on the ECO'd partition's views
------------------------------------------------

Trial 23 placed the top from its floorplan on the partition views written from partition trial
7's first ECO round (LEF, Liberty at three corners, GDS; ``make -f flow/stages.mk LEVEL=fec_part
ABSTRACT_SOURCE=final abstract``), with the tree step of 6b8b695 (6 threads, clean clone of
6b8b695). The placement repair took out five rebuffer chains (152 cells). The tree step moved 253
gates to their loads' centre, held 283 drivers and made no copy; the trunk delay's registers read
2.879 ns against 2.300. Global route in sign-off's functional view:

=================================== ====================== ======================
Figure                              trial 22               trial 23
=================================== ====================== ======================
overflow                            0                      0
setup WNS / TNS, core_clk           -1.725 / -620 ns       -1.099 / -210 ns
worst hold, any group               -0.531 ns              -0.686 ns
partition core_clk pins             1.847 to 1.865 ns      1.681 to 1.694 ns
top registers p10 / p50 / p90       2.32 / 2.72 / 3.50 ns  2.51 / 2.81 / 3.50 ns
latest top register                 4.22 ns                4.73 ns
bank SRAM clock pins                1.51 to 2.26 ns        1.67 to 2.23 ns
antenna round at global route       1,617: 1,386 jumpers,  1,577: 1,394 jumpers,
                                    626 diodes, 45 left    533 diodes, 35 left
=================================== ====================== ======================

The worst setup endpoints are the address generator's context registers (w_context) and the bank
scheduler's clock-gate enables of banks 10 and 11. Its detailed route was started (6 threads,
115,409 violations after the first pass, which took 48 minutes beside other runs) and stopped for
want of time in that session.

Trial 23 detail-routed
----------------------

The detailed route ran again from trial 23's global route (8 threads, the route step of d5384e8,
whose route files equal 6b8b695's): 115,409 violations after the first pass, then 59,303, 54,636,
3,876, 351, 34, 17, 17 and none after the ninth, in 1 h 24 min; 16.55 m of wire and 585 nets over
the antenna ratio (the top takes no antenna round after detailed routing). Fill and stream-out
then ran with no routed ECO (ECO_ROUND = 0), on the views of the signed-off partition
(part-trial-7-eco3: its LEF, Liberty at three corners and GDS; its LEF differs from the one the
top was routed on only in the antenna gate areas of four pins).

``signoff run signoff/fec_top.toml -j 6 --only equiv,structure,placement,macros,grid,routing,
antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,levels`` from a clone of 48b9395
(32 min), with drc in a run of its own after it:

=================================== ==========================================================
Group                               result
=================================== ==========================================================
structure, equiv, placement, grid,  pass
parasitics, corners, macros, power,
routing, ir
lvs                                 11 of 12 items pass: none of the faults at the partitions'
                                    edges that route 4's LEF gave (design review B4); the one
                                    open item is inside fec_part, which needs the partition's
                                    own run on the same GDS
levels                              open: no run of the partition's own has judged this GDS
                                    (the partition's passing run read its GDS from outside the
                                    project's folder, and its report lists no GDS among its
                                    inputs)
slack                               setup -1.501 ns on 1,367 of 12,813 endpoints (561.8 ns in
                                    all), worst u_addr_gen/rq_wsame_bank[12] to bank 11's entry
                                    gate; functional hold -0.429 ns (slow, u_addr_gen
                                    w_context to context_mem) and -0.178 ns (fast,
                                    u_xbar/dl_valid[3] to u_part3); shift hold -0.978 ns on 238
                                    endpoints (the top's ring node, core_rdata_q to rdata_q)
electrical                          18 slew pins at the slow corner (worst bank 6's SRAM A_BM
                                    inputs, 0.859 ns against their own 0.595 ns) and 6 over
                                    300 fF (worst u_addr_gen/context_mem[515] Q, 374 fF)
clocks                              158 clock pins over 150 ps at the typical corner (worst
                                    681.7 ps at u_bank10/row_q[3]); port skew 1.096 ns on
                                    core_clk and 0.684 ns on dmt_clk at the slow corner
antenna                             585 nets over the ratio (worst 760 at fanout82506/A on
                                    Metal3)
=================================== ==========================================================

Against trial 22 (route-4 views, the old LEF): setup -1.501 against -2.915 ns, 13 and 9
electrical pins then, 18 and 6 now; the lvs edge faults are gone with the new LEF. Its drc group
was stopped after 28 minutes, when its three KLayout processes held 26 GB beside the ECO round's
router (9.5 GB) and 5 GB of the machine's 47 were left, so drc on trial 23 is read on the ECO'd
layout below.

Trial 23 with one size round
----------------------------

The routed layout then took one incremental round that only resizes (``flow/eco_size.tcl`` and
``flow/eco_round.tcl`` of 7596ff8; ECO_ROUND_1_REPAIR = size, in sign-off's functional view,
with functional hold buffers, at most 200 setup moves, a 10 um unlock radius, guides over the
pins' box for detoured nets and one antenna round; repair 4 threads, route 8). The flow's view
with scan_en free, which the earlier rounds used, had read -8.3 ns on the scan links; in
sign-off's view the round's extraction read -1.501 ns, as sign-off did.

=========================================== ==============================================
Figure                                      round
=========================================== ==============================================
setup, flow's extraction                    -1.501 ns; -0.671 ns after 116 cells a size up
                                            (the worst path then had no cell left to size)
electrical sizing                           18 drivers (the SRAM inputs' own slew limit was
                                            not yet read, so their drivers were left)
functional hold                             -0.429 to +0.050 ns, 161 buffers
legalizer                                   475 cells moved, furthest 52.9 um (repair);
                                            1,619, furthest 73.6 um (route session)
shift hold (route session)                  -0.978 ns on 705 endpoints, 13 buffers
nets routed again (made again), boxed       4,826 (952), 64
router                                      29,064 violations after the first pass, none
                                            after the eighth; antenna round: 635 nets, 754
                                            diodes, 23,012 violations, none after the
                                            ninth pass; 39 antenna nets left
time                                        repair 5 min, route session 1 h 25 min
=========================================== ==============================================

``signoff run signoff/fec_top.toml -j 6 --only`` with the same groups (levels aside), from the
same clone (32 min), and drc in a run of its own after it:

=================================== ============================ ============================
Group                               no routed ECO                one size round
=================================== ============================ ============================
setup, slow                         -1.501 ns, 1,367 endpoints   -0.920 ns, 1,030 endpoints
                                    (561.8 ns in all)            (298.4 ns in all)
functional hold, slow / fast        -0.429 / -0.178 ns           -0.338 / -0.477 ns
shift hold, slow                    -0.978 ns, 238 endpoints     -0.501 ns, 153 endpoints
slew pins, slow                     18                           20 (worst a new hold
                                                                 buffer's 518.7 fF net and a
                                                                 scan input at 3.444 ns)
capacitance pins, slow              6                            1
clock pins over 150 ps, typical     158 (worst 681.7 ps)         161 (worst 1,879.7 ps)
port skew, core_clk / dmt_clk       1.096 / 0.684 ns             1.080 / 0.683 ns
antenna nets                        585                          39
lvs                                 11 of 12 items, no edge      11 of 12 items, no edge
                                    fault                        fault
drc                                 stopped after 28 min (above) clean: every drc item passes
                                                                 (53 min at 4 jobs); the group
                                                                 failed only on its stale
                                                                 pending row (make-signoff-1's
                                                                 M4.b marker), now removed
routing, ir, power, grid, equiv,    pass                         pass
structure, placement, macros,
corners, parasitics
=================================== ============================ ============================

The round halves the setup miss and takes nearly every antenna net, but the sizing that speeds
the worst paths speeds short ones too: fast-corner functional hold fell from -0.178 to -0.477 ns
(u_addr_gen/w_context to context_mem), since the hold repair reads its margin at the corners it
loads and the route session rerouted 4,826 nets after it. The worst clock pin is a leaf of the
address generator's context clock (clknet_4_9__leaf of gen_context[9].context_clk): a buf_16
driving five registers spread over 1.2 mm (the tree builder's cluster, context_mem[915] 820 um
from the others). None of its pins moved or changed in the round, yet its guides were remade in
the round's route session, reaching from x = 1,836 um instead of 2,311 um, and its wire grew
from 1,770 to 3,926 um. A probe of the route session on the round's repair database, stopped
after its incremental global route (a copy of eco_round.tcl's route session up to its detour
step), found the net outside the round's changed nets, its guides already remade and its wire
gone, while the repair database still had both; so the session's first part (the incremental
global route, the shift-mode hold repair or the legalizer) takes unchanged nets up again, most
likely the global route rerouting nets through congested gcells. Since the round boxes only the
nets that it changed, this one kept the detour.
Its registers are the worst fast-corner hold endpoints (context_mem[915]), so the late, slow
clock edge is the likely cause of that hold figure too; which of those steps took the
unchanged net up was not narrowed further. The top's flow now takes this
round (ECO_ROUND = 1 in its config.mk), with the SRAM inputs' slew limit read as well.

Trial 23's size round with the guides kept (tt2)
------------------------------------------------

The round's route session ran again on the same repair database (the size round of 7596ff8 as in
trial 23, so its repair is the one above) with eco_round.tcl of e91161d and
ECO_ROUND_KEEP_GUIDES = 1 (7 threads, 1 h 7 min): every net's guides were saved ahead of its
incremental global route, and after it 61 unchanged nets whose guides it had remade were put back
on them, 9 of them clock nets (among them ``clknet_4_9__leaf`` of gen_context[9].context_clk and
``clknet_0`` of the skid clock); 75 unchanged nets had lost their wire and were routed again
inside their old guides. 4,826 nets changed, as before; the router had 28,748 violations after
the first pass and none after the ninth, and the antenna round (632 nets, 750 diodes) none after
the seventh pass, 25 antenna nets left.

``signoff run signoff/fec_top.toml -j 4 --only`` with the same groups as the round above
(levels aside, drc in a run of its own), from a clone of def5437 (26 min; runs/top_trial_23_guides_signoff.txt):

=================================== ============================ ============================
Group                               one size round (trial 23)    the same, guides kept (tt2)
=================================== ============================ ============================
setup, slow                         -0.920 ns, 1,030 endpoints   -0.866 ns, 1,013 endpoints
                                    (298.4 ns in all)            (285.0 ns in all)
functional hold, slow / typ / fast  -0.338 / -0.411 / -0.477 ns  +0.119 / +0.065 / +0.034 ns
shift hold, slow / typ / fast       -0.501 / -0.441 / -0.477 ns  +0.040 / +0.044 / +0.014 ns
slew pins, slow                     20                           18 (bank 6's SRAM A_BM
                                                                 inputs over their own 0.595
                                                                 ns, worst 0.846 ns)
capacitance pins, slow              1                            0
clock pins over 150 ps, typical     161 (worst 1,879.7 ps)       162 (worst 677.5 ps at
                                                                 u_bank10/row_q[3], a bank
                                                                 port register 2 mm from its
                                                                 bank, design review B13)
port skew, core_clk / dmt_clk       1.080 / 0.683 ns             1.096 / 0.688 ns
antenna nets                        39                           25
lvs                                 11 of 12 items               11 of 12 items (the open one
                                                                 inside fec_part, as before)
drc                                 clean                        clean
routing, ir, power, grid, equiv,    pass                         pass
structure, placement, macros,
corners, parasitics
=================================== ============================ ============================

With the nine clock nets back on their old guides (the context-clock leaf and the skid clock's
root net among them, which carry the worst fast-corner and shift-mode hold endpoints of the
round above) every hold check of the top passes in both modes at every corner,
and no pin is over 300 fF; what is left is setup in the address generator and bank scheduler,
bank 6's mask inputs, the bank port registers' clock leaves and the port skew of gated and
ungated port registers, which trial 24 goes after at their causes. drc ran in a run of its own
after the groups (``--only drc``, 4 jobs, 60 min): every drc item passes.

Trial 24: bank port registers, clock gates split by cluster, sizing at global route
-----------------------------------------------------------------------------------

Trial 24 placed the top again from its floorplan (e91161d and def5437, 6 threads, the signed-off
partition's views of part-trial-7-eco3) with three changes, each at the cause that trial 23
showed (design review B13, B14 and B16):

- the global placer's repair buffers on the banks' pin nets come off before the bank port cells
  move: 791 buffers off, 2,796 cells beside the banks (2,465 in trial 23, where 27 of bank 8's
  91 port registers stayed 1.2 to 1.6 mm away and its tap's leaves spread over up to 2 mm);
- the clock gates are split by cluster ahead of the trunk (CTS_GATE_SPLIT = 64 250): 1,058
  copies of 164 gates;
- the global step resizes on the global route's parasitics (GRT_SIZE = 1): run as a session of
  its own on the step's database, in the step's order, since the step had run before the sizing
  was written.

At the tree step (placement estimate, slow corner, sign-off's functional view), against trial
23's tree step:

=================================== ====================== ======================
Figure                              trial 23               trial 24
=================================== ====================== ======================
registers p10 / p50 / p90           2.218 / 2.799 /        1.995 / 2.729 /
                                    3.603 ns               2.942 ns
latest register                     3.964 ns               3.642 ns
clock pins over 150 ps (slow)       428 (worst 0.799 ns)   0 (worst 0.132 ns)
partition pins                      --                     1.462 to 1.486 ns
=================================== ====================== ======================

The tree step's repair left -0.764 ns (flow's report, placement estimate; trial 23 -0.079 ns),
on the address generator's base to l_step paths, 8 ns of logic in an 8.47 ns cycle, with the
capturing gate copy 0.6 ns earlier than the launching one: the builder balances the gate copies
with the registers at each tap, and the copy's own tree (0.3 to 0.6 ns) then comes on top.

At global route (sign-off's functional view, global-route parasitics):

=================================== ====================== ======================
Figure                              trial 23               trial 24
=================================== ====================== ======================
overflow                            0                      0 (19 extra rounds)
wire (global route)                 18.82 m                18.84 m
setup, as routed                    -1.099 ns, TNS -210 ns -1.794 ns, TNS -847 ns
setup after the sizing              --                     -0.989 ns, TNS -538 ns
worst hold                          -0.686 ns              -0.138 ns
registers p10 / p50 / p90           2.507 / 2.809 /        2.522 / 2.739 /
                                    3.498 ns               3.105 ns
latest register                     4.726 ns               3.662 ns
partition pins                      1.681 to 1.694 ns      1.828 to 1.844 ns
=================================== ====================== ======================

Trial 24's worst global-route paths run from the address generator's request registers into the
bank scheduler (pick_entry_q, entry_valid, entry_older; 317 of the 400 worst endpoints), through
nets that the congestion rounds sent round: an or3_1 drove a net with pins 8 x 385 um apart
through guides 655 x 424 um wide (270 fF, 1.70 ns of slew, 1.34 ns of delay). The sizing at global
route first ran with the timer's own estimate, which re-estimated a resized cell's nets without
their global routes: it read +0.097 ns after 396 cells and -1.340 ns once the global route's
parasitics were estimated again. Read from the global route's SPEF instead, it started at
-1.546 ns (0.25 ns better than the estimate read in the same session; the cause of that
difference was not found), resized 68 cells, stopped at -0.711 ns with no cell left to size on the
worst path, and read -0.989 ns, TNS -538 ns after the legalizer (421 um moved in all, 27.9 um at
most) and the incremental global route. The partition pins are 0.15 ns later than in trial 23 on
the same branch. Longer trunk steps were tried on trial 23's placement at the tree step: 1,400
and 1,800 um between the partition branch's inv_16 gave 1.448 to 1.468 and 1.455 to 1.636 ns
against 1.463 to 1.484 ns at 900 um, so the branch is not shortened that way.
Trial 24 detail-routed, with one size round
-------------------------------------------

The detailed route ran on the sized global route (route step of def5437, 8 threads, 1 h 25 min
beside other runs): 117,626 violations after the first pass (115,409 in trial 23), none after
the tenth. The top's flow then took its size round (eco_round.tcl and eco_size.tcl of def5437,
guides kept, 8 threads):

=========================================== ==============================================
Figure                                      round
=========================================== ==============================================
setup, flow's extraction (sign-off view)    -1.763 ns, TNS -785 ns as routed; -1.057 ns,
                                            TNS -601 ns after 65 cells a size up (the worst
                                            path, request decode into the bank scheduler,
                                            then had no cell left to size)
electrical sizing                           13 drivers
functional hold                             -0.229 to +0.052 ns, 72 buffers
shift hold (route session)                  -0.173 ns, 192 buffers
legalizer                                   142 cells moved (repair), 448 (route session),
                                            furthest 40.9 um
nets routed again (made again), boxed       1,480 (291), 9; 5 unchanged nets put back on
                                            their guides, none a clock net
router                                      9,764 violations after the first pass, none after
                                            the sixth; antenna round: 619 nets, 716 diodes,
                                            23,705 violations, none after the ninth pass; 42
                                            antenna nets left
time                                        repair 4 min, route session 1 h 1 min
=========================================== ==============================================

``signoff run signoff/fec_top.toml -j 6 --only`` with the groups above and levels, from a clone
of def5437 whose ``build/signoff/fec_part`` holds the partition's passing run on the same GDS
(runs/part_trial_7.rst; 38 min; runs/top_trial_24_signoff.txt):

=================================== ============================ ============================
Group                               tt2 (trial 23, guides kept)  trial 24, one size round
=================================== ============================ ============================
setup, slow                         -0.866 ns, 1,013 endpoints   -1.066 ns, 1,808 endpoints
                                    (285.0 ns in all)            (630.4 ns in all; u_bank_sched
                                                                 entry_valid to an entry's
                                                                 clock gate)
functional hold, slow / typ / fast  +0.119 / +0.065 / +0.034 ns  +0.151 / +0.095 / +0.048 ns
shift hold, slow / typ / fast       +0.040 / +0.044 / +0.014 ns  +0.067 / +0.095 / +0.042 ns
slew and capacitance pins           18 slew (bank 6's mask       none at any corner: every
                                    inputs), 0 capacitance       electrical item passes
clock pins over 150 ps, typical     162 (worst 677.5 ps)         7 (worst 194.7 ps, the ring
                                                                 node's core-side synchronizer)
port skew core_clk, slow / typ      1.096 / 0.687 ns             0.850 / 0.556 ns (l_step[555]
                                                                 at 3.699 ns against a mean of
                                                                 2.849); fast 0.380 ns passes
port skew dmt_clk, slow             0.688 ns                     0.130 ns (passes)
antenna nets                        25                           42
lvs                                 11 of 12 items (fec_part     every item passes: fec_part
                                    inside unproven)             taken as clean from its own
                                                                 passing run on the same GDS
levels                              not run                      fec_part passes
routing, ir, power, grid, equiv,    pass                         pass
structure, placement, macros,
corners, parasitics
drc                                 clean                        clean (every item passes, 63 min
                                                                 at 4 jobs, a run of its own)
=================================== ============================ ============================

The electrical, lvs and levels groups fail only on their pending rows (fec_top:electrical,
fec_top:lvs, fec_top:levels), which now cover nothing and leave the list. Trial 24 closes hold,
the electrical limits, lvs, levels, the dmt_clk port skew and all but 7 clock pins; setup is worse
than tt2's (-1.066 against -0.866 ns, 1,808 endpoints against 1,013): the bank scheduler's entry
paths from the address generator's request registers, through the request decode's or3_1 cells
on nets that the congestion rounds detour (design review B16), and into the entries' clock
gates (the worst endpoint is now a gate's enable, bank 9's entry 2 u_entry_gate/u_icg/GATE,
whose enable net now reaches the gate's copies as well; whether the split by cluster made these
paths longer was not measured). The port
skew left is the gated address-generator port registers (l_step), which arrive 0.3 to 0.6 ns
after the ungated ones beside them (design review B14). Power reads 279.1 mW against tt2's 153.0
mW since with the partition's run found, sign-off counts each partition at its own run's power.
