Top route 4: a routing channel through each bank pair, and a full sign-off run
==============================================================================

Top route 3 closed global routing only by sending 1,863 nets more than 1 mm round the
back-to-back bank pairs through the band (``top_route_3.rst``). Route 4 changes the floorplan
(commit 9814523): the two banks of each column now stand 190 um apart in place of 20, and the gap
through each back-to-back pair is a routing channel from the side field to the middle field,
under a soft placement blockage so that the global placer leaves its tracks free. 190 um is what
the 2:1 outline leaves once the band keeps its 150 um; the band comes out 175.6 um high, the
outline stays 5,920.32 x 2,959.74 um::

    FLOORPLAN channel 811.50 to 1214.18, 795.82 to 986.58
    FLOORPLAN channel 4706.14 to 5108.82, 795.82 to 986.58

The top was placed and routed anew from its synthesized netlist (RTL 706516d) in a clone of
3c88763 with the two floorplan files of 9814523, at 8 threads, on route 2's partition views,
whose LEF is byte for byte that of partition route 4 (``part_route_4.rst``). The flow does not
apply the functional SDC's SCD false path (``::flow_times_scan``), so the SDC change of f165be5
does not bear on it. The GDS was streamed with partition route 4's GDS.

================================ ============= ============= ======================
Stage                            route 3       route 4       time (route 4)
================================ ============= ============= ======================
placed, setup WNS (flow)         --            -1.159 ns     23 min, floorplan on
tree and repair, setup WNS       --            -1.816 ns     23 min
global route overflow            6 (max 1)     115 (max 2)   13 min
global route wire length         24.6 m        20.3 m
global route setup estimate      -8.204 ns     -4.754 ns
global route hold estimate       -5.135 ns     -0.833 ns
detailed route wire length       21.3 m        17.7 m
detailed route                   0 (21 passes) 0 (36 passes) 55 min
flow extraction, setup WNS       -9.112 ns     -4.859 ns     final stage 2 min
flow extraction, setup TNS       -4,550 ns     -877 ns
================================ ============= ============= ======================

The placed figure leaves out the scan-enable paths, which the flow times and sign-off does not
(the worst placed path, -1.179 ns, is scan_en to an SCE pin). The 115 tracks of overflow lie on
Metal5 over the west pair's lower banks (x 1,000 to 1,200 um, y 0 to 800 um): nets from the side
field's lower half cross over bank 4 rather than go up to the channel. Detailed routing cleared
them: 98,450 violations after the first pass, 1,955 after the fourth, zero after the 36th. The
worst path of the flow's extraction runs inside the address generator, from ``a_lane[481]`` to
``a2_read_address[63]``, through a flop that drives 0.46 pF with a 2.4 ns slew and an
``o21ai_1`` on 0.30 pF: long nets that no repair has seen since global routing (the top skips
the repair on global-route parasitics and has no ECO yet).

The placement picture shows why the west pair still carries most of the crossing traffic: the
address generator's cluster fills the west half of the middle field against the pair, and the
east half stays nearly empty.

.. image:: fec_top_place_route4.png

Sign-off
--------

The full run, every group in both modes, ran to its verdict for the first time at the top::

    signoff run signoff/fec_top.toml -j 6 -D flow=BUILD --out build/signoff/fec_top --record

from a clone of 68c3c0f, after the partition's own run, in exactly one hour. Two changes made
that possible: the functional SDC's false path to the SCD pins now runs from each clock's
registers (f165be5), so the timing groups took 17 minutes where top route 3's had not reported
after 40; and the top leaves the kit's extra DRC rules out, as a release of over 10,000 cells
does (68c3c0f), so that no deck ran short of memory. The verdict was ``SIGNOFF FAIL`` with 19
groups passing; the one failure is ``macros``, whose pending row no longer covers a miss (the
hand-off LEF now leaves the partition's pins reachable), and the row goes. The excerpt is in
``top_route_4_signoff.txt``.

Pass: lock, design, bench (16 of 16, ``top_bytes_per_kcycle`` 3301), structure, crossings, equiv,
coverage, placement, grid, power (136.2 mW), gatesim, parasitics, corners, exceptions,
constrained, sdc, IR, rtl (6 of 6) and mutants; macros passes its own items.

Open, each listed in ``signoff/pending``:

- size: 62,622 cells against at most 36,000.
- antenna: 2,785 nets (no antenna round after detailed routing at the top).
- routing and drc: one TopMetal1 spacing marker between VSS and a signal net at (847.99, 68.88)
  um, over bank 2 (TM1.b in the deck, Metal_Spacing in the router's check), and one Metal4
  spacing marker (M4.b) at (3,661.98, 1,947.35) um, 0.65 um inside partition 2's south edge.
- lvs: 14 faults at the partitions' edges, where a top wire touches a partition's own Metal3 just
  inside its south edge (y 1,947.12 to 1,947.54 um, in partitions 1 and 2 among others); the
  hand-off LEF pulls its Metal3 and Metal4 obstructions 1.5 um inside the outline so that the top can
  reach the pins, and the partition has metal of its own in that margin. The check also found no
  run that shows the partition's GDS clean, because the partition's run had read its layout from a
  folder outside the project and recorded no GDS among its inputs (see below).
- levels: no partition run has judged this GDS, for the same reason (see below).
- slack, at the slow corner in the functional mode: setup -5.932 ns on 1,561 of 12,725
  endpoints (1,602 ns in all), the worst inside the address generator as in the flow's report;
  recovery -0.171 ns on 5 endpoints from the core reset synchronizer to ``u_in_port``; hold
  -1.808 ns on 4 endpoints, the worst the scan link through ``scan_lockup_1``. At the typical and
  fast corners the functional setup misses are one scan link each (-2.559 and -1.795 ns through
  ``scan_lockup_0``), and the hold misses are those links and bank 5's SRAM address and mask
  inputs (down to -0.498 ns at the fast corner, 264 endpoints in the shift mode). Shift mode:
  output hold -3.153 ns on 96 of 212 ``tone_out`` ports at the slow corner.
- clocks: 46 clock pins over 150 ps at the typical corner (worst 502.4 ps at
  ``u_addr_gen/base[92]``); shift-mode port skew 3.784 ns against 1.2 at the slow corner on 192
  of 452 port registers (the tone registers on short branches of a long tree).
- electrical: 2,022 pins over the slew limit and 1,061 over 300 fF at the slow corner (worst
  6.036 ns and 873.5 fF), nets no repair has seen since global routing.

The scan links between dmt_clk and the other clocks are the only paths between those clocks:
the tone stages exchange no data with the rest. Commit 990162e bounds them as crossings
(set_max_delay with no hold check). The timing groups were run again on the same layout from a
clone of 990162e, with both levels' layouts linked under the project's build folder::

    signoff run signoff/fec_top.toml -j 8 -D flow=build/flow --only lvs,levels,macros,parasitics,
        corners,slack,clocks,electrical,sdc,constrained,exceptions,crossings

constrained, exceptions, sdc, corners, parasitics and crossings pass; slack passes 25 of 36
items against 23: the functional setup misses at the typical and fast corners are gone, and the
functional hold misses left are bank 5's SRAM inputs (-0.405 ns slow, -0.498 ns fast), whose
early clock tap came out short (-0.655 ns against the -1.2 ns plan at the slow corner, see the
clock tree below). Setup at the slow corner is -5.932 ns on 1,560 endpoints; electrical and
clocks are unchanged. (macros failed there only on the pending row that dbff091 removes.) With
the partition's run now under the same build folder, lvs takes the partition's inside from that
run, where drc and lvs pass, and leaves only the 14 edge faults; levels reads that run and stays
open because the partition's verdict is OPEN.

Own checks on this layout::

    checks/hold_buffer_area.tcl  CHECK hold_buffer_area PASS fec_top hold_buffer_pct=1.03 (1016 cells)
    checks/tm2_spacing.py        CHECK tm2_spacing PASS violations=0 (59 polygons on 134/0)
    checks/scan_enable.py        CHECK scan_enable PASS flops=36563 scan_en=36563 other=0
    checks/scan_shift.sh         CHECK scan_shift PASS fec_top chains=20 flops_shifted=36563 of 36563
    checks/ir_sum.py             CHECK ir_sum PASS ir_sum_pct=0.169 (VDD, limit 2.5)
                                 VDD top 1.64 mV, partition 0.39 mV; VSS 0.92 and 0.50 mV


Clock tree and flat timing (own scripts on the full run's netlists and parasitics)::

    checks/clock_tree.tcl   CHECK clock_tree FAIL fec_top 25 items over
      slow: top flops 4.572 to 6.091 ns (at most 3.0), top skew 1.519 ns, partition flops up to
            5.934 ns (at most 5.1), level skew 2.457 ns, tone stages 0.320 ns (at most 0.3);
            banks -0.655 (bank 5) to -2.338 ns (banks 10, 11) against -1.2, 8 of 12 within 0.15
      fast: top flops up to 2.669 ns, top skew 0.803 ns, level skew 1.072 ns, tone 0.163 ns;
            banks -0.172 to -1.013 ns, none within 0.15
    checks/flat_timing.tcl  CHECK flat_timing FAIL 20 negative
      overall setup -5.932 ns, hold -3.513 ns; boundary setup -1.350 ns (scan_in[0] into
      u_part0's ring node, a core_clk to ring_clk link with its crossing bound), boundary hold
      -0.157 ns

Open for the next round: a timing and electrical ECO on the routed top (flow/eco_round.tcl or a
repair of the long nets), antenna rounds, the partitions' edge margin in the hand-off LEF, the
clock trunk and the bank taps, and the address generator's cluster, which packs the west half of
the middle field.
