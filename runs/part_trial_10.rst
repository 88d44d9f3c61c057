Partition trial 10: the present RTL with narrow supply stacks
=============================================================

Trial 10 builds the partition of 6108c68's RTL (the present partition RTL: the shared blocks of
b84053f and the held close request of 6108c68) from synthesis with the flow of 298094d and
b26c065, in which the supply stacks from the rails to TopMetal1 are two cuts wide (0.7 um in place
of 3.98 um on Metal2 to Metal5) and Metal2 is derated by 0.15 at global route. Run s18 ran it from
a checkout of 6251485 (whose ``rtl/`` and ``flow/`` equal b26c065's) in a build folder of its own:
``make part-place`` at 14 threads, then ``make -f flow/route.mk LEVEL=fec_part global_route`` and
``detail_route`` at 12 threads, then the routed rounds, final and GDS (``final gds``) at 12 threads.

Global route: the stacks against the old ones
---------------------------------------------

Before run s18, run s17 built the same placement and tree three times and routed each globally,
to judge the stacks and the derating at global route (same netlist, placement and tree in all
three; figures from each global route's log):

============================= ==================== ==================== ====================
Global route                  old stacks, M2 0.05  narrow, M2 0.05      narrow, M2 0.15 (kept)
============================= ==================== ==================== ====================
Metal2 capacity, use          302,409, 72.50%      340,993, 69.46%      295,464, 70.97%
Metal3 use                    59.17%               not kept             57.12%
Metal4 capacity, use          328,358, 64.25%      366,942, 53.06%      366,942, 60.38%
Metal5 use                    10.67%               4.79%                6.75%
overflow                      0                    0                    0
wire                          5.77 m               5.49 m               5.60 m
flow setup after its repair   -0.776 ns            -0.738 ns            -0.647 ns
utilization                   75%                  74%                  75%
============================= ==================== ==================== ====================

Run s18 gave the kept column again to the figure (placement 921,862 um2, 68%; 1,008,275 um2,
74% after the tree, setup -0.163 ns and hold +0.051 ns there; global route with no overflow,
Metal2 70.97% of 295,464, 5.60 m, setup -0.647 ns, hold +0.055 ns, 1,020,139 um2, 75%).

==================================== ==========================
Stage (run s18)                      trial 10
==================================== ==========================
synthesized cells                    37,477
floorplan, frozen outline            56.7% effective
placement (flow's own view)          68%, setup -0.054 ns
after the tree                       74%, setup -0.163 ns, hold +0.051 ns
global route                         0 overflow, 5.60 m, 75%, setup -0.647 ns, hold +0.055 ns
electrical at global route           one net at a fanout of 13 against 8 (``wire22419``), two
                                     ``u_ribm`` registers at 9
synthesis to global route            18 minutes (23:20 to 23:38 UTC)
==================================== ==========================

The worst path at global route runs from ``u_byte_feed/position_q[20]`` through the codeword
marks, the close and send decisions and the pop of the delay-line beat to
``u_dl_fifo/count_q[3]`` (about 45 cells, 8.0 ns of data). Its launch register sits behind a
clock-gate copy with buf_2 leaves at 2.027 ns, its capture register on the ungated tree at
1.521 ns, so the clock takes 0.5 ns of the path.

Detailed route
--------------

The detailed route started at 23:37 UTC at 12 threads and reached no violation after 20 passes
at 01:09 (1 h 32 min), against trial 9's 107 after 20 passes (4 h 30 min) with the old stacks.
Its first pass left 71,215 violations (trial 9: 105,687) and took 11 minutes (18 to 28 in trial 9).

==== ======== ==== ======== ==== ======== ==== ========
Pass Count    Pass Count    Pass Count    Pass Count
==== ======== ==== ======== ==== ======== ==== ========
1    71,215   6    3,315    11   165      16   55
2    58,517   7    1,753    12   118      17   3
3    57,254   8    1,071    13   69       18   3
4    12,549   9    768      14   68       19   3
5    5,585    10   535      15   55       20   0
==== ======== ==== ======== ==== ======== ==== ========

The antenna check then found 586 nets over the ratio. The first antenna round put in 597 diodes
and routed again, from 27,452 violations after its first pass to none after its 23rd (01:11 to
02:37); the second found 39 nets, put in 43 diodes and routed again, from 3,584 to none (02:38 to
03:31); the check then found no net over the ratio, and the route step wrote its database at
03:32, 3 h 55 min after it started.

Sign-off without the routed rounds
----------------------------------

The flow's final step and GDS ran on the routed database with no routed round (``ECO_ROUND`` = 0
on the command line, in a copy of the build folder), and ``signoff run signoff/fec_part.toml
--only`` every group but bench, coverage, mutants and record ran on it at 3 jobs
(runs/part_trial_10_signoff.txt; the bench, coverage and mutant groups of the same RTL passed in
run s17). SIGNOFF FAIL, 23 groups pass:

=============================== =================================================================
Group                           run s18, trial 10 as routed
=============================== =================================================================
slack                           setup -0.907 ns on 96 of 8,608 endpoints (22.19 ns in all), slow
                                corner, from ``u_byte_feed/position_q[20]`` to
                                ``u_dl_fifo/count_q[3]``; every hold check passes, +0.018 ns at the
                                worst (shift mode, fast corner), +0.057 ns functional fast
electrical                      10 slew pins over 2.507 ns (worst 2.823 ns, ``ANTENNA_918/A`` and
                                ``u_readout/omega_q[4][56]`` SCD), 15 capacitance pins over 300 fF
                                at the slow corner (worst 411.7 fF,
                                ``u_rs_engine/u_syndrome/entry_syndromes[2][87]``), 11 typical, 3 fast
goals                           the bench figure is missing, since the bench group did not run
drc, lvs, antenna, routing, ir  pass (IR drop 0.130%, 1.565 mV)
clocks                          pass (13 of 13): latency 1.810 ns, skew 0.677 ns and port skew
                                0.322 ns as the command reports them
gatesim                         pass, 24 of 24: the 12 bench runs on the synthesized and on the
                                final netlist
equiv, power, grid, structure,  pass (power 28.08 mW)
crossings and the rest
=============================== =================================================================

The setup misses are the path that global route showed: the byte feed's close and send
decisions, which 6108c68's held close request joins, pop the delay-line beat and update the
FIFO's count in one cycle, about 45 cells, launched from a register behind a gate copy 0.5 ns
after its capture register. Trial 7's first routed round took its partition from -0.414 ns to
-0.157 ns; the routed rounds are the flow's remedy, and a miss that they leave is for the RTL.

Routed ECO rounds
-----------------

The flow's three routed rounds (``ECO_ROUND`` = 3) started on the routed database at 03:32 at 12
threads. The first round's extraction and repair took four minutes: its repair read setup at
-0.935 ns on 336 endpoints (TNS -42.5 ns, with the round's 0.15 ns setup margin, from the router's
extraction) and left -0.586 ns (TNS -4.2 ns) after 67 buffers and 52 upsized cells, the worst
endpoint still ``u_dl_fifo/count_q[3]``. Its route session had routed the changed nets to 732
violations after nine passes at 04:18 UTC and to none before 04:48; its antenna check then found
20 nets over the ratio, and the round's antenna round, 20 diodes routed again, was running when
this trial was landed. Rounds 2 and 3, the final step, GDS and a sign-off run of the rounds'
result had not run.

``runs/fec_part_trial_10.png`` shows the routed partition's cells (``make -f flow/route.mk
picture`` on the final database without the rounds): the buffer SRAM at the north edge and the
cells spread over the rest.

Not run: the bench, coverage, mutant and record groups on this layout, the partition's views from
the routed database, ``checks/clock_tree.tcl`` and the other own target scripts. The trial's
databases are on the machine that ran it and are not part of the repository.
