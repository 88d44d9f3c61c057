Partition trial 7: a smaller tree below the clock gates and less derating on the vertical layers
=================================================================================================

Trial 6 (runs/part_trial_6.rst) built the staged buffer's RTL on the partition's new tree and
stopped at global routing with 634 tracks of overflow, at 77% utilization after the tree. Trial 7
looked for the cause in trial 6's databases, tried the fixes at the tree step on trial 6's placed
database, and then built the partition from a clean clone of f92843f (8 threads) up to global
routing, and from there to GDS with the derating of 2735236.

Cause
-----

Cell area by kind in trial 6's databases (an OpenROAD query over the instances):

=================================== ============ ===========
kind                                cells        um2
=================================== ============ ===========
placed database, all cells          about 42,000 879,373 (65%)
tree builder's buffers, total       2,453 buf_16 111,268
of which below the clock gates      2,322 buf_16 105,326
gate copies                         518          15,978
=================================== ============ ===========

The tree builder takes one buffer list for every net it builds, and the partition's list is
buf_16 alone, chosen for the trunk. So the small trees below the 682 gates and gate copies (6,580
registers, about 10 to a gate) came out in buf_16 as well: a root and two or four leaves for
each gate, 7% of the core. The vertical overflow lay in a band 400 to 600 um above the south edge
across the whole width (the congestion report's boxes, counted by position), where every net
between the south pins and the codeword buffer at the north edge crosses the block's middle.

Tree variants on trial 6's placed database
------------------------------------------

Each variant ran the tree step alone (4 threads); the arrivals are the timer's at the slow corner
on placement parasitics, for the core_clk registers that sit below a gate and those that do not.

============================================== ======= ================== ==================
variant                                        util    free p10/p50/max   gated p10/p50/max
============================================== ======= ================== ==================
trial 6 (buf_16 everywhere)                    75%     1.73 / 1.77 / 1.87 1.71 / 1.76 / 1.91
own leaf buffers below the gates (buf_4, 8     68%     1.48 / 1.51 / 1.62 1.80 / 1.91 / 2.14
loads within 200 um), the builder above them
the same, with the free registers on leaves    68%     1.56 / 1.65 / 1.74 1.83 / 1.96 / 2.21
of their own too
builder's tree, then each buffer below a gate  70%     1.73 / 1.77 / 1.87 1.71 / 1.77 / 1.96
downsized to buf_4 or buf_8 (0.22 ns slew)
the same with buf_2 allowed                    69%     1.73 / 1.77 / 1.87 1.71 / 1.78 / 1.99
============================================== ======= ================== ==================

A second tree-builder call for the gated nets in the same session stopped with CTS-0065 (its
delay table out of range), so the small-buffer trees were not tried that way. Own leaf buffers
left the gated registers 0.3 to 0.4 ns behind the free ones, since the builder does not count
the gate and the leaf below it. Downsizing keeps the builder's balance: the flow now brings each
buffer below a gate, leaves first, down to the smallest of buf_2, buf_4 and buf_8 whose loads keep
0.20 ns of slew at the slow corner (CTS_GATED_DOWNSIZE, f92843f).

From a clean clone of f92843f
-----------------------------

=================================== ==========================
Stage                               figure
=================================== ==========================
placement                           65% utilization, WNS -0.005 ns (flow's view), no rebuffer chain
tree                                2,322 gated-branch buffers downsized (105,326 to 21,065 um2), 69%
repair after the tree               71% utilization, WNS +0.157 ns, hold +0.066 ns (flow's view)
global route, trial 6's derating    about 300 tracks of overflow after 34 rounds in the same band;
                                    stopped
global route, 0.05 on Metal2 and    no overflow after 3 rounds; WNS -0.742 ns before its repair,
none on Metal4                      +0.066 ns after it; 5.24 m of wire
=================================== ==========================

::

    Metal2          302409        210307           69.54%             0 /  0 /  0
    Metal3          305628        165898           54.28%             0 /  0 /  0
    Metal4          328358        195415           59.51%             0 /  0 /  0
    Metal5          371937         18162            4.88%             0 /  0 /  0

The global route with the new derating ran on the repaired tree of the clean-clone build in a
folder of its own; its layout is the one routed below.

Detailed route
--------------

Detailed routing started from that global route at 8 threads (the flow's detail step of
2735236). The first pass left 81,686 violations, nearly all on Metal2 (52,473 shorts and 16,070
spacing after the second), and the count fell slowly at first (78,524 and 76,325) and then quickly
(17,331, 7,319, 3,417, 1,538, 245, 73) to none after the 18th pass, 2 h 37 min after the start.
The route used Metal2 for 1.50 m, Metal3 for 1.29 m, Metal4 for 1.48 m and Metal5 for only 0.15 m
at the second pass. The antenna check then found 677 nets over the ratio; 709 diodes went in and
the router needed another 18 passes (about an hour) to reach none again. A second round found 28
nets and put 31 diodes; the router reached none again and the check found no antenna net left.
The step took 4 h 15 min in all (22:47 to 03:01) and wrote 72% utilization. The flow's full ECO,
which routes the whole block again, was not run on it for want of time: the layout went to fill
and stream-out as routed (``make -f flow/route.mk LEVEL=fec_part ECO_FULL=0 ... 6_final.gds``). Setting Metal2's derating to 0.05 made the global route fit but left the detailed router
most of the Metal2 that cell pin access needs, which is where it spent its time; the partition's
vertical demand across its middle (4,214 nets cross the line 500 um above the south edge, 793
from the readout and 776 from the decoder engine) is the cause to take on with placement.

Sign-off groups on the routed layout
------------------------------------

``signoff run signoff/fec_part.toml -D flow=... -j 12 --only equiv,structure,placement,macros,grid,
routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,goals`` ran on the
layout from a clone of 2735236 in 21 minutes (runs/part_trial_7_signoff.txt holds its output,
notes and pending reasons cut). The bench, coverage, mutant and other RTL groups were left out,
since the RTL is that of c5ae4d3, on which they passed.

=================================== ==========================================================
Group                               result
=================================== ==========================================================
equiv, structure, placement,        pass
macros, grid, routing, antenna,
power, ir, drc, lvs, corners,
parasitics
clocks                              pass (13 of 13): latency 1.823 ns, skew 0.581 ns,
                                    clock pins 141.4 ps
slack                               open: setup -0.414 ns on 90 of 8,070 endpoints (13.24 ns
                                    in all), u_rs_engine/u_ribm gamma_previous to delta; every
                                    hold passes, the shift mode's at the fast corner by 0.004 ns
electrical                          open: 23 pins over the slew limit (worst 3.796 ns at a diode
                                    beside u_cw_out/lanes_q[0][15] SCD), 12 over 300 fF (worst
                                    544.7 fF at u_rs_corrector/u_chien/omega[0][26] Q)
goals                               error: bench_bytes_per_kcycle is measured by the bench
                                    group, which this run left out; die area 1,414,600 um2
                                    passes
=================================== ==========================================================

Other figures of the run: cell area 878,750 um2, wire 4.545 m, power 29.1 mW. This is the first
layout of the staged buffer's RTL that routes and passes drc and lvs. The setup and electrical
misses are what the routed ECO is for; it routes the whole block again, which here would take
about as long as the first route, so the next step is a placement that lowers the vertical demand
across the middle before the ECO is run.

Routed ECO rounds
-----------------

The full ECO would route the whole block again, so the routed layout went through the
incremental rounds of ``flow/eco_round.tcl`` instead (commit 254950e gives the flow that ran; the
rounds ran from a clone of 8499357 with that file's legalizer report, 6 threads). Each round has
three sessions: extraction with sign-off's RC scaling, the repair in the functional mode with
unchanged cells locked around the legalizer, then the shift mode's hold and the routing of the
changed nets alone (incremental global route and the detailed router), with up to three antenna
rounds.

=========================================== ===================== =====================
Figure                                      round 1               round 2
=========================================== ===================== =====================
setup read by the round's extraction        -0.528 ns             -0.157 ns
(sign-off read on the same layout)          (-0.414 ns)           (-0.157 ns)
clock drivers one size up (over 0.18 ns)    146                   8
design repair: buffers, resized             20, 11                2, 9
setup repair (margin 0.15 ns): endpoints,   391: 12, 45           60: 5, 6
buffers, resized
hold buffers (functional, shift)            5, 39                 4, 10
cells moved by the legalizer, furthest      89, 83.6 um           25, 187.4 um
nets routed again (made again)              604 (76)              132 (20)
router: violations after its first pass     15,285                3,027
router passes, antenna rounds (diodes)      31, 1 (17)            9, 1 (1)
time                                        1 h 57 min            27 min
=========================================== ===================== =====================

Round 1 ran for 1 h 25 min beside two other rounds on the same layout (one with every cell free
to move, one with that and the clock-slew bar at 0.21 ns), which shared the machine and were
stopped; its time is not the round's alone. With every cell free to move the legalizer moved 249 cells at most 32.7 um,
but 1,116 nets changed and the router had 30,107 violations at 80% of its first pass, so the lock
stays. The 146 clock drivers of round 1 were buf_2 leaves whose slew at the slow corner lies
between the ECO's bar (0.18 ns) and the tree step's downsizing bar (0.20 ns); sign-off's clock
group had passed on the layout without them.

Sign-off after each round
-------------------------

``signoff run signoff/fec_part.toml -j 8`` (round 1) and ``-j 6`` (round 2), every group, from a
clone of 8499357 on the round's final database (runs/part_trial_7_eco_signoff.txt holds round 2's
output with the pending reasons cut):

=================================== ================================ ================================
Group                               round 1                          round 2
=================================== ================================ ================================
every group but these               pass (26 groups, bench, mutants, pass (25: the same but clocks)
                                    coverage, gatesim, drc, lvs,
                                    routing, antenna, ir, clocks and
                                    goals among them)
clocks                              pass                             fail: 5 clock pins at 151.47 ps
                                                                     at the typical corner (at most
                                                                     150), u_cw_out/beat_q[3][41]
                                                                     CLK among them
slack                               open: setup -0.157 ns on 10 of   open: setup -0.021 ns on 1 of
                                    8,070 endpoints (0.426 ns in     8,070 (u_byte_feed/position_q
                                    all); hold +0.044 ns             [14] to u_dl_fifo/count_q[3]);
                                                                     hold passes
electrical                          open: 8 slew pins (worst 2.974   open: 8 slew pins (worst 6.936
                                    ns), 14 pins over 300 fF (worst  ns at u_rs_engine/terms[1][0]
                                    436.1 fF at u_rs_engine/         SCD), 8 over 300 fF (worst
                                    u_syndrome/entry_r[0][1] Q)      920.7 fF at rebuffer22313 X)
record                              fail: the recorded figures are   fail: the same
                                    route 4's (cell area, power,
                                    setup, wire length)
=================================== ================================ ================================

The round's own extraction reads the setup that sign-off reads (-0.157 ns both), so the rounds'
figures follow sign-off. Round 1's capacitance misses were not among the pins that its repair
read over the limit; that its router lengthened them while rerouting beside the changed nets is
likely but was not traced net by net. Five of round 2's eight are rebuffer cells (buf_1) of
the setup repair, three made by round 2 itself: rebuffer22313 at (738, 752) um drives three loads
beside it and the scan input of ``u_rs_engine/terms[1][0]`` 440 um south, the next flop of the
scan chain, whose wire across the block's middle reads 920.7 fF; rebuffer22310 and rebuffer22311
likewise drive a scan input 450 and 290 um north of them. The repair judged these splits on the
placement estimate of the new nets. The other three are register outputs at 308 to 334 fF. The clock pins over 150 ps are round 2's
legalizer at work: ``u_cw_out/beat_q[3][41]``, resized by the round's repair (sdfrbpq_1 to sdfrbpq_2), found no
room beside its place with every unchanged cell locked and went from (943.7, 83.2) to (801.6,
37.8) um, away from its leaf buffer.

A third round (ECO_ROUND = 3) did not run: its repair session ends with signal 11 inside
repair_timing's setup repair on round 2's database, the same way each time it was tried: with
the design repair first (in ``GlobalRouter::addDirtyNet`` from the database callback of a size-up
move's ``swapMaster``), with the setup repair first, with the stored route guides of every net
deleted first, and with the size-up move left out of the move sequence (then in
``GlobalRouter::getPinGridPositions`` under ``Resizer::makeBufferedNetGroute``). With the setup
repair left out, the hold repair stops with RSZ-0074 (the resizer finds a global route to one pin
of a net that has two). So in that session the resizer estimates changed nets from global routes
that round 2's routing left stale for some nets, and its design repair resized 4 cells and
buffered none of its 35 capacitance misses. A global route of the whole block at the start of
the repair session, tried by hand, printed none of the router's messages, and the setup repair
then stopped with RSZ-0074 on a buffer of round 1 (``fanout22250``, a route to 1 of its 7 pins).
The cause was not found in this session.

``checks/clock_tree.tcl`` on round 2's final database with sign-off's extracted parasitics at the
slow and fast corners (the typical corner from placement estimates, since no typical SPEF was
given):

=================================== ========================= ==============================
Item (slow corner unless named)     figure                    budget, result
=================================== ========================= ==============================
SRAM port A / B against their 41    -1.193 / -1.221 ns        -1.2 +-0.15 ns, pass
port registers
port registers' spread, A / B       0.159 / 0.166 ns          0.10 ns, fail
SRAM input hold, fast corner        +0.308 / +0.282 ns        >= 0, pass
SRAM offset, fast corner (recorded) -0.481 / -0.527 ns        --
flops on core_clk (7,234)           1.567 to 2.105 ns         1.35 to 1.80 ns, fail at the top
skew                                0.538 ns                  0.45 ns, fail
flops at the fast corner            0.694 to 0.922 ns         --
=================================== ========================= ==============================

Open on this layout: the one setup endpoint (-0.021 ns), the eight capacitance and eight slew
pins, the five clock pins at 151.47 ps, and the record group, which a ``--record`` run of the final layout resets. The detailed
route of the layout (4 h 15 min) is still too long for make signoff.

Third round: resizing only
--------------------------

Round 2's misses came from its own edits. Its setup repair had split three scan links across the
block's middle onto new rebuffer cells, and the incremental global route, fitting those new nets
into the tracks that the routed nets leave, sent them round the block: rebuffer22313's net (pins
469 um apart, a 440 um link from (738, 752) to (726, 314) um) got guides 1,283 um wide and a wire
of 4,934 um, 3,736 um of it on Metal5, where the same link's first route (net ``_27057_``) had
been a column of guides beside its pins. Its 920.7 fF on a buf_1 gave the 6.936 ns slew, and
rebuffer22310's 2,296 um wire (460.1 fF) put 1.9 ns on the one setup path. The capacitance bar
is each driver's Liberty max_capacitance (0.3 pF for a buf_1 or sdfrbpq_1, 0.6 pF for their
_2), not a flat 300 fF.

So the third round makes no net (commit 0a3d6ae, ``flow/eco_size.tcl``, ECO_ROUND_3_REPAIR =
size). Its repair session resizes drivers up to 97% of their Liberty capacitance and of
max_transition, takes the worst path's cells a size up while the worst slack rises (registers
and clock cells excepted) and keeps the leaf clock drivers' step; cells within 10 um of a resized
one may move in the legalizer. Its route session gives each changed net whose guides reach more
than twice as far as its pins (and over 200 um) one guide per routing layer over its pins' box
widened by a gcell. Rounds 1 and 2 keep the settings they ran with. It ran on round 2's database
with the round's extraction (repair and route sessions of 0a3d6ae's files, 4 and 6 threads).

=========================================== ==============================================
Figure                                      round 3
=========================================== ==============================================
setup read by the round's extraction        -0.021 ns; +0.097 ns after the electrical
                                            sizing, +0.160 ns after four setup moves
cells resized                               4 registers (sdfrbpq_1 to _2, 298 to 334 fF),
                                            7 rebuffer and fanout buffers (rebuffer22313 to
                                            buf_16), 4 on the worst path, 3 leaf clock
                                            drivers (buf_2 to buf_4)
cells moved by the legalizer, furthest      17, 11.3 um (171 cells free to move; 18 cells
                                            and 221 um with every unchanged cell locked)
nets routed again, boxed for their detour   68, 13
router: violations after its first pass,    1,253, 10; no antenna net
passes
time                                        repair about 2 min, route 13 min
rebuffer22313, 22310, 22311 wire            4,934, 2,296, 1,635 um before; 547, 483, 409
                                            um after
=========================================== ==============================================

The first route session of the round ended after its fill with a Tcl error, since the script
was edited on disk while the session was reading it; the session was run again from a copy of
the files and gave the same router passes. ``signoff run signoff/fec_part.toml -j 6 --record``
then ran every group on the round's final database from a clone of 48b9395 (the commit that
takes the partition's four open rows off the pending list), beside the top's detailed route:

**SIGNOFF PASS fec_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record.**
Setup +0.154 ns and hold +0.050 ns at their worst, clocks, electrical, drc, lvs, bench,
mutants, coverage and gatesim among the groups; the run took 22 min and wrote its 15 figures to
runs/signoff.csv (cell area 881,169 um2, wire 4.593 m, power 29.2 mW).
runs/part_trial_7_eco3_signoff.txt holds its output.

``checks/clock_tree.tcl`` on the same layout with that run's parasitics at all three corners:

=================================== ========================= ==============================
Item (slow corner unless named)     figure                    budget, result
=================================== ========================= ==============================
SRAM port A / B against their 41    -1.193 / -1.221 ns        -1.2 +-0.15 ns, pass
port registers
port registers' spread, A / B       0.159 / 0.166 ns          0.10 ns, fail
SRAM input hold, fast corner        +0.308 / +0.282 ns        >= 0, pass
flops on core_clk (7,234)           1.567 to 2.104 ns         1.35 to 1.80 ns, fail at the top
skew                                0.538 ns                  0.45 ns, fail
clock-pin slew, typical corner      0.111 ns                  0.150 ns, pass
=================================== ========================= ==============================

So the partition is signed off by the sign-off command, while its own clock budget stays open
(latest flop 2.104 ns, skew 0.538 ns, port registers spread 0.166 ns; pending rows
partition_clock_skew and sram_clock_offset). The layout needs the 4 h 15 min detailed route and
three ECO rounds, so make signoff has still not run it end to end; the three rounds have run in
order only across two flow versions (rounds 1 and 2 with 254950e's files, round 3 with 0a3d6ae's).

Sign-off again with the layout inside the project's build folder
----------------------------------------------------------------

The top's levels check takes a partition as clean only from the partition's own passing run on the
same GDS, and the run above read its layout from outside the clone (``-D flow=``), so its report
lists no GDS among its inputs. The same layout (part-trial-7-eco3's 6_final.odb and 6_final.gds,
byte for byte, and its synthesized netlist) was copied under a clone's ``build/flow/fec_part`` and
``signoff run signoff/fec_part.toml -j 4`` ran there with its defaults, from a clone of def5437
(26 min, beside a top detailed route at 8 threads): **SIGNOFF PASS fec_part**, 30 groups pass
(frozen, rebuilt, levels and faults not applicable), and its report lists
``build/flow/fec_part/6_final.gds`` among its inputs. Not recorded with ``--record``; the figures
of runs/signoff.csv stay those of the run above.
