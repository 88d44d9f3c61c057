Partition route 4: the frozen outline, built from a clean clone
================================================================

Route 3's partition came out one row lower than the frozen outline, because its rows followed
the new synthesis area. Route 4 is the same flow with the rows fixed at 259 (c7b4c12), built in
a clean clone of commit 3c88763 with the README's target at 7 threads::

    make part-views THREADS=7 FLOW_BUILD=BUILD

It ran from synthesis to the routed database, the GDS and the three timing views (one corner a
session) in 2 h 43 min (9,802 s), beside the top's placement and routing. The outline is the
frozen 1,412.16 x 1,001.70 um, and the hand-off LEF is byte for byte the route-2 LEF with which
the top was placed and routed, so the top takes this partition without a new route.

============================ ================= ========= ======== ======== ==============
Stage (flow's figures)       Setup WNS (ns)    Hold WNS  Overflow DRC      Cell area (um2)
============================ ================= ========= ======== ======== ==============
placed                       +0.089            --        --       --       801,869
tree, before repair          -0.405            -0.051    --       --       888,201
tree and repair              +0.094            +0.044    --       --       890,524
global route, before repair  -1.328            -0.064    0        --       --
global route, after repair   -0.053            -0.007    0        --       895,294
detailed route               --                --        --       0        --
ECO, sign-off RC before      -1.121            +0.001    --       --       --
final                        --                --        --       0        901,922
============================ ================= ========= ======== ======== ==============

Detailed routing reached zero violations in nine passes (54,055 after the first), and the two
antenna rounds routed clean again (18,441 and 2,031 after their first passes). The ECO then
routed the whole block again: 54,407 after its first pass, zero after 27 passes in all.

Sign-off
--------

``signoff run signoff/fec_part.toml -j 8 -D flow=BUILD --record`` from a clone of 68c3c0f (both
modes, every group) took 19 minutes, where route 3's took 70 at four jobs: the functional SDC's
false path to the SCD pins now runs from the registers of each clock (f165be5), and the timer
no longer carries it through every path. ``SIGNOFF OPEN fec_part``, 26 groups pass, drc, lvs,
antenna, IR, grid, rtl, equiv, gatesim and mutants among them; the excerpt is in
``part_route_4_signoff.txt``. Open:

- slack: setup -0.468 ns at the slow corner on 14 of 6,712 endpoints, 2.339 ns in all, from the
  ribm delta registers to ``u_rs_engine/steps_left`` (route 3: -0.204 ns on 28). The worst path
  runs through a ``sg13g2_buf_1`` that drives 336 fF with a 2.1 ns slew and an ``a21oi_1`` on
  104 fF, weak cells on long nets after the ECO's routing (whether the ECO's route lengthened
  them was not measured). Shift hold -0.082 ns on
  two endpoints at the fast corner and -0.023 ns on one at the typical corner, all from
  ``scan_in[0]`` to ``u_ring_node/ring_out_node[0]`` (SCD).
- electrical: 8 pins over 300 fF at the slow corner (worst ``u_rs_engine/u_ribm/delta[11][5]``
  Q at 370.8 fF), none over the slew limit (route 3: 4 slew and 3 capacitance pins).
- clocks: two clock pins at 262.3 ps against 150 ps at the typical corner (worst
  ``u_readout/load_slot_q[2]``).

The run was repeated from a clone of 990162e with the layout linked under the project's own build
folder (``-D flow=build/flow``), so that its report records the GDS among its inputs (``make
signoff`` passes the flow folder in the same form) and the top's checks can find it: the same
groups passed and were open, with the same figures.

Own checks on this layout, from the first clone::

    checks/hold_buffer_area.tcl   CHECK hold_buffer_area PASS fec_part hold_buffer_pct=0.52 (258 cells)
    checks/scan_enable.py         CHECK scan_enable PASS flops=6513 scan_en=6513 other=0
    checks/scan_shift.sh          CHECK scan_shift PASS fec_part chains=4 flops_shifted=6513 of 6513
    checks/clock_tree.tcl         CHECK clock_tree FAIL fec_part 3 items over

    slow: insertion 3.512 ns (at most 5.1) PASS, skew 0.736 ns (at most 0.6) FAIL,
          buffer SRAM A_CLK and B_CLK -1.294 ns against the -1.2 ns plan PASS
    fast: insertion 1.451 ns PASS, skew 0.341 ns PASS,
          buffer SRAM -0.531 ns against -1.2 ns FAIL (as in route 3: a buffer chain scales
          with the corner)
