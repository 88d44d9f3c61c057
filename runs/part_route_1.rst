Partition route 1: clock tree and global route of fec_part
==========================================================

We took the placed partition of the flow2 build (``build/flow2/fec_part/5_place.odb``, WNS
+0.113 ns with ideal clocks) through the stages of ``flow/route.mk`` in ``build/route`` at 4
threads. Both corners were loaded as in ``flow/load.tcl``, and the SDC was read again with
``::clock_tree_built`` set once the tree stood. The run reached global routing with no
overflow. Detailed routing was started and then stopped, so there is no DRC count, no fill and
no GDS of a routed partition.

Clock tree
----------

The tree was built on ``core_clk`` and ``ring_clk`` from ``sg13g2_buf_4``, ``_8`` and ``_16``,
with clusters of 8 and a buffer every 100 um. The tree builder put the 144 clock gates on a
tree of their own from the root and balanced the register tree against it with 83 delay
buffers (about 0.85 ns at the slow corner). It chose ``sg13g2_buf_16`` for every stage, so the
tree's 2,374 cells (delay buffers and the SRAM chain included, all but five of them
``sg13g2_buf_16``) take 107,576 um2, or 13% of the standard-cell area.

The SRAM's clock pins (``u_cw_buf/u_wrap/u_cwbuf`` A_CLK and B_CLK; the flat database spells
the instance with escaped slashes) were taken off before the tree and hung afterwards on a
chain of ``sg13g2_buf_8`` from the output of the root buffer ``clkbuf_0_core_clk``. The script
tries chains of one to eight stages and keeps the one nearest the planned offset at the slow
corner::

    SRAM clock chain of 4 stages: offset -1.342 ns
    SRAM clock chain of 5 stages: offset -1.243 ns
    SRAM clock chain of 6 stages: offset -1.143 ns

``checks/clock_tree.tcl`` on the globally routed database (parasitics estimated from placement)
gives::

    SCHEDULE slow u_cw_buf/u_wrap/u_cwbuf/A_CLK planned -1.200 realized -1.244 PASS
    SCHEDULE fast u_cw_buf/u_wrap/u_cwbuf/A_CLK planned -1.200 realized -0.586 FAIL
    CHECK clock_tree FAIL fec_part 2 items over; partition_insertion_ns=2.570 partition_skew_ns=0.332 offset_error_ns=0.614

One offset cannot hold at both corners, because the flops' mean arrival falls from 2.43 ns at
the slow corner to 1.13 ns at the fast one while the chain scales with it. Even the bare root
net would give -1.13 ns at the fast corner and -2.43 ns at the slow one. We matched the slow
corner, where the SRAM's input hold (1.06 ns) binds. At the fast corner the realized -0.59 ns
still covers its hold of 0.41 ns. The schedule needs an offset per corner, or the check a
rule that follows the corner, before this item can pass.

Global route
------------

The first attempt used the adjustments suggested for large IHP blocks (0.65 on Metal2, 0.5 on
Metal3, 0.15 above). It was still removing overflow after 20 rounds and was stopped. The
congestion reports showed only vertical overflow, and Metal5 ended with 4% of its capacity in
use, so the horizontal layers are not the problem. Lowering the vertical derating step by step
gave:

============================== ========================================
Metal2 / Metal3 / Metal4 / M5  Result
============================== ========================================
0.65 / 0.5 / 0.15 / 0.15       stopped after 20 rounds, still overflowing
0.35 / 0.25 / 0.1 / 0.1        37,276 overflow after 5 rounds, stopped
0.1 / 0.25 / 0.1 / 0.1         40 overflow after 30 rounds (GRT-0116)
0.0 / 0.25 / 0.0 / 0.1         0 overflow after 8 rounds
============================== ========================================

The last setting is the one in ``flow/route.tcl``::

    Metal2          327728        237523           72.48%             0 /  0 /  0
    Metal3          303618        135637           44.67%             0 /  0 /  0
    Metal4          327356        200318           61.19%             0 /  0 /  0
    Metal5          369608         14804            4.01%             0 /  0 /  0

Setup read -0.849 ns on global-route parasitics. The repair brought it to -0.005 ns, but the
legalization and incremental routing after it, and the antenna diodes, left -0.175 ns (TNS
-0.687 ns) and a hold miss of -0.036 ns. ``repair_antennas`` cleared 898 antenna violations in
five rounds. Hold buffers are 94 ``sg13g2_dlygate4sd3_1`` (``checks/hold_buffer_area.tcl``:
0.19%, PASS). The stage took about 17 minutes at 4 threads, 2.5 of them in pin access.

Smaller tree buffers
--------------------

To see what the large tree costs, the tree was built once more in a scratch folder with
``-buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4`` and taken to
global route with the same scripts. The SRAM chain then needed eight stages (-1.179 ns).

=========================== ================= ================
At global route             buf_16 tree       buf_4/buf_8 tree
=========================== ================= ================
tree cell area (um2)        107,576           76,615
setup before repair (ns)    -0.849            -2.027
setup WNS / TNS (ns)        -0.175 / -0.687   -0.013 / -0.025
hold WNS (ns)               -0.036            -0.005
routing demand (tracks)     588,282           588,602
insertion slow/fast (ns)    2.570 / 1.196     2.892 / 1.312
skew slow/fast (ns)         0.332 / 0.188     0.461 / 0.230
SRAM offset fast (ns)       -0.586            -0.524
=========================== ================= ================

The smaller tree saves 31,000 um2 and, in this one run, ended nearer to closure, but its skew
and insertion are larger and it leaves the routing demand unchanged, so it does nothing for the
vertical shortage. The scripts keep the first tree, which produced the databases in ``build/route``. The
smaller one is worth taking once the floorplan routes.

Figures
-------

Setup is at the slow corner and hold at the fast one, and the clock figures come from
``checks/clock_tree.tcl``. The cell area excludes the SRAM (96,267 um2). Before the repair the
SRAM was still off the tree, so its paths are missing from that row's hold figure.

======================== ================ ========= ======== =========== ============== ==============
Stage                    Setup WNS / TNS  Hold WNS  Overflow Cell area   Insertion      Skew
                         (ns)             (ns)               (um2)       slow/fast (ns) slow/fast (ns)
======================== ================ ========= ======== =========== ============== ==============
placed, ideal clocks     +0.113 / 0       --        --       708,479     --             --
tree, before repair      -0.629 / --      +0.003    --       819,194     2.556 / 1.191  0.318 / 0.184
tree and repair          +0.061 / 0       +0.047    --       820,005     2.551 / 1.185  0.328 / 0.186
global route, repaired   -0.175 / -0.687  -0.036    0        824,438     2.570 / 1.196  0.332 / 0.188
======================== ================ ========= ======== =========== ============== ==============

Detailed route
--------------

The router's first pass reached half of the die after 20 minutes with 27,489 violations::

    Completing 30% with 27489 violations.
    Completing 50% with 27489 violations.
    elapsed time = 00:19:45, memory = 2342.85 (MB).

At that rate the first pass alone takes about 40 minutes, and the next two passes visit the
whole die again, so the route could not finish in the time left and was stopped. We think the
count comes from Metal2 and Metal4, which global routing could only use without derating, and
we expect the cure to lie in the floorplan (a larger outline or a lower placement density)
rather than in routing settings.

Not run or not checked
----------------------

- Detailed routing, antenna repair after it, fill, ``6_final.odb`` and the GDS of a routed
  partition.
- ``flow/finish.tcl`` and the stream-out rule were only exercised on the globally routed
  database in a scratch folder. Fill (52,455 cells), DEF, Verilog and stream-out ran (the GDS
  holds the grid's 91,548 Via4 shapes), and the script then stopped at ``write_spef`` because
  extraction finds no wires to extract there.
- Timing after extraction, and the clock-path slew, which the SDC does not limit.

.. image:: fec_part_global_route.png
