make signoff, first run end to end
==================================

``make signoff`` builds both levels from a clean checkout, runs the sign-off command on each,
then runs the project's own target scripts, and fails at the end if any step failed. Its first
run end to end (make-signoff-1) was made in a fresh clone of commit aa4ea00, with an empty build
folder and an empty HOME, at 13 flow threads and six sign-off jobs::

    make signoff THREADS=6 FLOW_THREADS=13

It started at 10:20 and ended at 15:48, 5 h 28 min in all (17 GB at most), with make's exit code 2,
since the open sign-off groups and three own checks fail. The times come from the build folder's
databases and the steps' status files:

================================== ========== ==============================================
Step                               time       result
================================== ========== ==============================================
both syntheses                     2 min
partition floorplan to placement   3 min
partition tree and repair          2 min
partition global route             4 min      no overflow
partition detailed route           47 min     0 violations, antenna rounds clean
partition ECO, full route again    51 min     0 violations
partition GDS and three views      2 min      one corner a session
top floorplan and placement        20 min     flow setup WNS -2.424 ns
top tree and repair                22 min     -2.966 ns
top pin access and global route    20 min     530 tracks of overflow, 20.9 m of wire
top detailed route                 55 min     0 violations after 29 passes, 18.2 m
top extraction and GDS             5 min      flow setup WNS -4.077 ns, TNS -942 ns
partition sign-off run             22 min     SIGNOFF OPEN, 27 groups pass
top sign-off run                   50 min     SIGNOFF FAIL, 20 groups pass
own checks                         24 min     10 of 13 pass, see below
================================== ========== ==============================================

Partition
---------

The partition came out as partition route 4 did. Its netlist, LEF and three Liberty views are
byte for byte those of route 4 (``part_route_4.rst``), only the GDS differs (in its time stamps),
and its sign-off run gives route 4's figures: ``SIGNOFF OPEN fec_part``, 27 groups pass, with
setup -0.468 ns on 14 endpoints, shift hold -0.082 ns at the fast corner, 8 pins over 300 fF and
two clock pins at 262.3 ps open. The flow repeats itself at a fixed thread count, and here gave
the same layout at 13 threads as at 7.

Top
---

The top is a new layout. Top route 4 was placed from a clone of 3c88763 with the floorplan files
of 9814523 on the partition's route-2 views; this run also has the SDCs of f165be5 and 990162e
and the route-4 views. Placement read -2.424 ns (the crossbar's byte select to ``dl_data``)
where route 4 read -1.179 ns (scan enable into an SCE pin, which the flow times and sign-off
does not). Global routing left 530 tracks of overflow against 115, in the same place, on Metal5
over the west pair's lower banks (x 1,000 to 1,200 um, y 0 to 800 um), and detailed routing
cleared them: 103,420 violations after the first pass, 2,229 after the fourth, zero after the
29th.

The top's sign-off run (``SIGNOFF FAIL fec_top``, 20 groups pass) against top route 4's:

============================== ========================== ==========================
Group                          top route 4 (68c3c0f)      make-signoff-1
============================== ========================== ==========================
routing                        1 TopMetal1 marker         pass
drc                            TM1.b and M4.b markers     one M4.b at (21.00, 2,202.50)
lvs                            14 edge faults             8 edge faults
antenna                        2,785 nets                 2,780 nets
setup, slow                    -5.932 ns, 1,560 endpoints -4.668 ns, 2,401 endpoints
functional hold                -0.498 ns (bank 5)         -0.521 ns (bank 5)
shift output hold              -3.153 ns                  -2.944 ns
slew / capacitance, slow       2,022 / 1,061 pins         2,454 / 1,259 pins
clock pins over 150 ps, typ    46                         33
============================== ========================== ==========================

Two verdicts are not the design's. Routing fails only because its pending row, which listed
route 4's TopMetal1 marker, now covers nothing; the row is removed. Record fails because
``runs/signoff.csv`` holds top route 4's figures from a ``--record`` run and ``make signoff``
records nothing; the difference is listed (``fec_top:record``). Power reads 231.6 mW against
136.2 mW for the same reason the levels check now finds the partition: with both layouts in one
build folder, the top counts each partition at its own run's 23.5 mW (macros 107.9 mW against
13.7). The drc marker and the lvs faults sit where top wires meet partition metal in the
1.5 um margin that the hand-off LEF leaves open on Metal3 and Metal4 for pin access.

The group lines of both runs and the target's closing table are in
``make_signoff_1_signoff.txt``.

Own checks
----------

::

    checks/clock_tree.tcl       fec_part FAIL  insertion 3.512 ns, skew 0.736 ns, SRAM -1.294 / -0.531 ns
    checks/clock_tree.tcl       fec_top  FAIL  insertion 6.163 ns, level skew 2.797 ns, banks -0.576 to -2.061 ns
    checks/hold_buffer_area.tcl fec_part PASS  0.52% (258 cells)
    checks/hold_buffer_area.tcl fec_top  PASS  0.89% (878 cells)
    checks/tm2_spacing.py       fec_top  PASS  0 violations, 59 polygons
    checks/ir_sum.py                     PASS  0.201% (VDD: top 2.02 mV, partition 0.39 mV)
    checks/flat_timing.tcl               FAIL  boundary setup -1.787 ns, hold -0.492 ns; overall -4.668 / -3.211 ns
    checks/bank_read_latency.sh          PASS  5 cycles
    checks/four_state_reset.sh           PASS  0 unknown samples at both levels
    checks/scan_shift.sh        fec_part PASS  4 chains, 6,513 of 6,513 flops
    checks/scan_shift.sh        fec_top  PASS  20 chains, 36,563 of 36,563 flops (15 min in Icarus)
    checks/scan_enable.py       fec_part PASS  6,513 of 6,513 flops on scan_en
    checks/scan_enable.py       fec_top  PASS  36,563 of 36,563 flops on scan_en

The boundary setup miss is each partition's scan input into its ring node's first chain flop
(a core_clk to ring_clk link that keeps its crossing bound); the boundary hold miss is the same
input into partition 1 in shift mode.

What this run does not cover
----------------------------

The run is at aa4ea00, before the benches' test_mode runs (96abc34), so its bench groups ran the
earlier 11 and 10 runs. No ECO ran on the top. A repair trial on top route 4's routed database,
read with sign-off's own parasitics and constraints (repair_design, then repair_timing at two
threads, seven minutes, no routing), moved setup from -5.932 to -3.025 ns and TNS from -1,598 to
-69 ns, slew misses from 2,039 to 191 and capacitance misses from 1,061 to 267, and functional
hold from -0.498 to +0.051 ns. That trial's database was not routed or signed off, and its
figures are estimates on the old wires.
