Top route 2: banks on end, the top routed to GDS and its first sign-off run
===========================================================================

Top route 1 left 20,509 tracks of global-route overflow in the bank region: two bank blocks of
two columns by three rows, whose lower rows faced each other across a 70 um channel, with the
top's logic (62,622 cells, five times its estimate) south of them and only 40 um gaps to reach the
middle band. Route 2 stands the twelve banks on end (R90 and R270) in six columns of two, one at
each side edge and two back-to-back pairs, so that three logic fields open north into the band
and every bank's pin edge faces a field. The power grid crosses the banks' Metal4 supply pins,
which now run east to west, with TopMetal1 straps at a 15 um pitch over each bank. Every run
below used trial 5's netlist (706516d) and route 2's partition views, in clones with their own
build folders::

    make -f flow/stages.mk LEVEL=fec_top place
    make -f flow/route.mk LEVEL=fec_top detail_route

Two placements
--------------

With three fields of equal width (1,564 um, commit 33f6a3a) placement gave WNS -0.287 ns, and
global routing closed to 149 tracks of overflow in 6 minutes, against 20,509 in route 1. Derating
Metal2 and Metal3 by 0.65 and 0.5 there left 771 after fifteen rounds and was dropped for the
partition's values (0.3, 0.25, 0.2 and 0.15 on Metal2 to TopMetal1). But the placer had spread the
address generator's cluster over the west and middle fields, astride the west bank pair, and the
nets between its halves crossed the banks on Metal5 or went round them. The worst global-route
estimate was -9.821 ns, where an ``sg13g2_inv_1`` in the middle field drives 0.947 pF to loads in
the west field, and detailed routing stalled at 5,749 violations in its seventh pass, 5,528 of
them Metal5 shorts over the two pairs. That run was stopped.

With side fields of 600 um and a middle field of 3,492 um (``TOP_SIDE_FIELD``, commit 349bac5) the
whole cluster stays in the middle field, against the west pair's east face:

.. image:: fec_top_place_route2.png

=================================== ================ ================
Stage                               equal fields     side fields
=================================== ================ ================
placed WNS (slow)                   -0.287 ns        -0.201 ns
after the tree and repair           -1.066 ns        -0.812 ns
hold after the tree (fast)          +0.024 ns        +0.014 ns
hold buffers                        1,007            941
global route overflow               149              22
global route WNS, estimate          -9.821 ns        -2.368 ns
global route hold, estimate         -1.309 ns        -0.380 ns
=================================== ================ ================

The side-field run went on to detailed routing at 10 threads. Its worst estimated paths start at
the address generator's ``l_step`` registers, where an ``sg13g2_sdfrbpq_1`` drives 0.45 pF, which
the repair on global-route parasitics would have sized (see below).

Repairs before global routing
-----------------------------

Two repairs moved ahead of global routing (``flow/pre_route_repair.tcl``): the clock buffers that
the tree builder left with 16 loads are split into eights, and ``test_mode`` is buffered with its
case analysis taken off, since the resizer leaves a constant net alone and its wire across the die
had 17 ns of slew at the clock muxes and reset bypasses. The repair on global-route parasitics ran
for over 20 minutes on the top without ending (in route 1 as well), and the incremental global
route after the first round of diodes did the same, so the top leaves both to later stages
(``GRT_REPAIR = 0``, ``GRT_ANTENNA_ITERATIONS = 0``). It also skips the full ECO, which routes the
whole level again (``ECO_FULL = 0``), and the incremental ECO round is not yet clean (pending row
eco_round), so the top goes from detailed routing to fill and stream-out without a timing ECO.

Clock tree
----------

``checks/clock_tree.tcl`` on the side-field tree database (placement parasitics, partition views
from route 2)::

    slow: 10152 flops, arrival 4.277 to 5.322 ns, mean 4.730 ns
    ITEM slow insertion_ns 5.322 3.0 FAIL
    ITEM slow top_skew_ns 1.045 0.8 FAIL
    ITEM slow level_skew_ns 2.184 0.8 FAIL
    ITEM slow tone_skew_ns 0.076 0.3 PASS
    fast: 10152 flops, arrival 2.127 to 2.793 ns, mean 2.380 ns
    ITEM fast insertion_ns 2.793 3.0 PASS
    ITEM fast level_skew_ns 1.565 0.8 FAIL

The latest flops sit under the address generator's clock gates, which the tree builder levels
with up to nine ``delaybuf`` stages of ``sg13g2_buf_16`` ahead of each gate; the partitions' clock
pins arrive at 2.8 to 3.4 ns. The bank clock pins came out at -1.05 to -1.25 ns at the slow corner
(ten of twelve within 0.15 ns of the plan) but at -0.05 to -0.68 ns at the fast corner, where the
two east banks (``u_bank10`` and ``u_bank11``) get almost no offset.

Detailed route
--------------

The side-field run took four passes to come down to 7,823 violations (114,468, 49,719, 45,848),
and then stalled: 5,738 after the fifth pass and 5,614 after the sixth, when it was stopped. The
report after the fifth pass holds 5,803 markers, 5,452 of them Metal5 shorts and 305 Metal5
spacing, nearly all over the west bank pair (x from 750 to 1,250 um) and the rest over the east
one, some of them against VSS. The equal-field run had stalled the same way over its pairs. Metal5 is the
only horizontal layer over a bank, since Metal1 to Metal4 are the bank's and TopMetal1 runs
upright, and the bank grid's stacked vias from TopMetal1 down to the Metal4 supply pins leave a
Metal5 pad of about 3 by 2.8 um wherever a strap crosses a supply pin of its own net, every 15 um
along each pin. Global routing appears to count far more Metal5 tracks over a bank than the router
can use between those pads (this was read from the markers, not measured). The cure is for the
next run: fewer and narrower TopMetal1 straps over the banks, and a global-route
adjustment on Metal5 over each bank so that the nets between the side and middle fields go round
through the band.

A dirty pass to GDS
-------------------

So that the top has a layout for sign-off in this pass, detailed routing was run again from the
same global route at 14 threads, stopped after its first optimization pass (49,719 violations)
and without antenna rounds::

    make -f flow/route.mk LEVEL=fec_top DRT_END_ITER=1 DRT_ANTENNA_ROUNDS=0 detail_route
    make -f flow/route.mk LEVEL=fec_top final gds picture

Fill, extraction and stream-out ran with the flow of commit b610634 (the stream-out first stopped
on the rebuilt partition LEF that pin access leaves beside the DEF). The GDS holds route 2's
partition GDS four times. The flow's own extraction, without sign-off's RC scaling, read setup
WNS -7.184 ns and TNS -1,720 ns at the slow corner, with slews up to 4.6 ns on long nets that no
repair after global routing has sized. Cell area is 9.04 mm2 with the blocks (52% of the core).

.. image:: fec_top_route.png

Own checks on this layout::

    checks/tm2_spacing.py 6_final.gds --top fec_top
    CHECK tm2_spacing PASS violations=0 (59 polygons on 134/0)
    CHECK_ODB=6_final.odb openroad -exit checks/hold_buffer_area.tcl
    CHECK hold_buffer_area PASS fec_top hold_buffer_pct=0.98 (941 cells)

Sign-off
--------

Sign-off ran on this layout from the clone's root, in two parts beside each other, and left out
drc, lvs, the benches, coverage, mutants, gatesim, equiv and rtl for time (the benches, coverage
and mutants run in CI on the same RTL)::

    signoff run signoff/fec_top.toml -D flow=BUILD --only design,size,structure,crossings,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals
    signoff run signoff/fec_top.toml -D flow=BUILD --only power,ir

The first ended ``SIGNOFF FAIL fec_top (not signed off): 9 passed; failed: size, macros, grid,
routing, antenna, slack, clocks, electrical, levels``. Its grid group found 1,240,582 supply pins on
no net: the database had lost the grid step's connection rules (ODB-0378), so the cells added
after it were never tied. Commit b324ae3 sets the rules again in every later stage; the final
database was reconnected the same way and ``--only grid,power,ir`` run again on it, where grid and
power passed, and ir passed as well: static drop 1.71 mV (0.143%) on VDD and 0.88 mV on VSS at
133.9 mW, against a 1% share at the top.

============== =========================================================================
Group          Result
============== =========================================================================
design         pass, as do structure, crossings, placement, parasitics, corners, sdc,
               constrained and exceptions
grid, power    pass on the reconnected database
size           fail: 62,622 cells against at most 36,000 (listed as top_cells)
macros         fail: the partition LEF that the top was routed with is the pin-access copy,
               whose Metal3 and Metal4 obstructions are pulled in by 1.5 um
routing        fail: the one-pass route (11,363 Metal2 spacing markers and about 1,200 others)
antenna        fail: 2,681 nets, since no antenna round ran
slack          fail: setup -7.429 ns at the slow corner (2,894 of 23,233 endpoints), worst
               from a lockup latch into a tone flop's scan input; hold -1.886 ns (slow) and
               -0.621 ns (fast) on lockup-to-scan-input paths; shift mode output hold -2.938 ns
               on the tone outputs and hold -2.626 ns on ring-node paths
clocks         fail: shift-mode port skew 3.55 ns at the slow corner (321 of 453 port
               registers); one clock pin at 150.98 ps against 150 at the typical corner
electrical     fail: 2,188 slew and 1,292 capacitance pins at the slow corner, worst 5.18 ns
               and 806 fF (``u_addr_gen/a_lane[257]``), with no repair after global routing
levels         fail: no run of the partition's own was found for this GDS, which is route 2's
               partition GDS copied into this build folder
============== =========================================================================

Flat timing across the hierarchy (``checks/flat_timing.tcl`` on both levels' sign-off netlists
and parasitics, each partition with its own SPEF by ``-path``)::

    BOUNDARY func slow u_part0 input setup -1.278 scan_in[0] -> u_part0/u_ring_node/ring_out_data[14]$_DFF_PN0_/SCD
    BOUNDARY func slow u_part0 output setup 2.370 u_part0/u_cw_buf/readable_q[5]$_DFF_PN0_/Q -> scan_out[3]
    BOUNDARY func slow u_part3 output setup 2.644 u_part3/u_cw_out/beat_read_q[1]$_DFFE_PN0P_/Q -> u_out_merge/head_q[3][40]$_DFFE_PP_/D
    BOUNDARY func fast u_part2 input hold 0.046 u_out_merge/spare_valid_q[2]$_DFFE_PN0P_/Q -> u_part2/u_cw_out/beat_read_q[0]$_DFFE_PN0P_/D
    CHECK flat_timing FAIL 14 negative: ... boundary_setup_ns=-1.278 boundary_hold_ns=-1.593 overall_setup_ns=-7.429 overall_hold_ns=-3.181

Every negative boundary figure (eight of them) runs from a ``scan_in`` port into a partition's
first chain flop (``u_ring_node/ring_out_data[14]``, its ``SCD`` pin). In the functional mode
that is a setup miss on a path that only matters while scan_en is high, which neither level's
functional SDC excludes yet, and sign-off's worst top paths are of the same kind. In shift mode
it is a hold miss that counts (-1.593 ns at the slow corner, -0.700 ns at the fast one). Every
other boundary path, the stream and ring ports included, has positive slack in both modes and
corners.

``checks/clock_tree.tcl`` on the final database with sign-off's parasitics::

    CHECK clock_tree FAIL fec_top 22 items over; insertion_ns=5.854 top_skew_ns=1.158 partition_insertion_ns=5.936 level_skew_ns=2.649 tone_skew_ns=0.198 offset_error_ns=0.956

``checks/scan_shift.sh`` on the routed top netlist with route 2's partition netlist::

    CHECK scan_shift PASS fec_top chains=20 flops_shifted=36583 of 36583 scan flops, outputs delayed 0.1 ns, every chain as stitched

``checks/ir_sum.py`` on the top's IR run and route 2's partition run::

    VDD            1.71     0.47     2.19   0.182
    VSS            0.88     0.48     1.35   0.113
    CHECK ir_sum PASS ir_sum_pct=0.182 (VDD, limit 2.5)

The check had first failed on these reports, since it read the ir check's own figures as bare
numbers; it was mended before this run. The drop is small because sign-off feeds each net over
all its TopMetal2 pin shapes, and the partition's power is only what its Liberty states.

Not run on this layout: drc, lvs and the strict antenna deck.
