Partition route 3: element-wise ribm arrays, sign-off's capacitance in the flow, a rebuild from a clean clone
=============================================================================================================

Route 2 left the register-level comparison of sign-off failing, because flat synthesis widened
the ribm delta and theta arrays into one memory row and named each flop after its row. Route 3
maps those arrays word by word ahead of synthesis (``flow/fec_part/canonicalize.tcl``,
``memory -nowiden``), so every flop keeps its element's name. Two more changes went in before
the run:

- Every estimate in the flow scales wire capacitance by sign-off's corner factors, 1.12 at the
  slow corner and 0.88 at the fast one (``flow/rc_corners.tcl``). In route 2 the flow read
  -0.100 ns at global route against -1.535 ns in sign-off before the ECO.
- The functional SDC no longer times the SCD pins inside a clock, since scan_en is held low
  there. ``checks/scan_enable.py`` is the proof: it traces every scan flop's SCE back to the
  scan_en port (6,518 of 6,518 flops on route 2's netlist, 36,583 of 36,583 on the top with its
  partitions). The flow keeps those paths timed, so that its hold repair still sees them.

The whole partition was built in a clean clone of commit 26f9dcd at 7 threads with the
README's own target, ``make part-views THREADS=7``, in 3 h 5 min from synthesis to the routed
database and GDS. The view step then stopped on a corner name (the capacitance scaling had
assumed both corners loaded), and after e33127c and 2e1aa4e it was run alone with
``make -f flow/stages.mk LEVEL=fec_part abstract ABSTRACT_SOURCE=final``. The hand-off LEF
now pulls its Metal3 and Metal4 obstructions 1.5 um inside the outline (b9b9444), which is the
copy that the top routes with.

============================ ================= ========= ======== ======== ==============
Stage                        Setup WNS         Hold WNS  Overflow DRC      Cell area (um2)
============================ ================= ========= ======== ======== ==============
placed                       +0.048            --        --       --       802,224
tree, before repair          -0.585            -0.027    --       --       --
tree and repair              +0.161            +0.042    --       --       886,427
global route                 -0.133            +0.016    0        --       890,765
detailed route               --                --        --       0        --
ECO, sign-off RC before      -1.901            +0.014    --       --       --
ECO, after repair            +0.100 (scaled)   +0.051    --       0        896,762
final, sign-off              -0.204            -0.065    --       0        896,762
============================ ================= ========= ======== ======== ==============

The slow-corner figures before the ECO are with the scaled capacitance, so they read about
0.1 to 0.2 ns worse than route 2's at the same stage. Detailed routing reached zero violations
in eight passes (52,731 after the first), and two antenna rounds (346 and 29 nets) routed clean
again. The ECO started from a worst path on a scan enable input (u_ring_node, SCE) and closed
it, then routed the whole block again: 50,539 violations after its first pass, zero after
26 passes in all.

Outline
-------

The floorplan took its rows from the new netlist's area (677,276 um2 of cells and SRAM against
680,719 um2 in route 2), which gave 258 rows and an outline of 1,412.16 x 997.92 um, one row
lower than the frozen 1,412.16 x 1,001.70 um. The top is built around the frozen outline, so
route 3's partition cannot stand in it, and top route 3 uses route 2's partition. Commit
c7b4c12 fixes the rows at 259.

Sign-off
--------

``signoff run signoff/fec_part.toml -j 4 -D flow=BUILD`` on route 3 (both modes, every group):
``SIGNOFF FAIL``, 23 groups passed. The register-level comparison (rtl) passed all its own
items and failed only because the pending list still held its row, which is now gone.
``constrained`` failed because the false path to the SCD pins also covered the core/ring
crossings and took away their bound; commit 2cbeda1 keeps it inside each clock. The run was
repeated at commit 4102692 with ``--record`` (its figures are in ``signoff.csv``) and ended
``SIGNOFF OPEN fec_part``: 26 groups pass, and slack, clocks and electrical stay open on the
pending list:

.. include:: part_route_3_signoff.txt
   :literal:

============== ==================================================================
Group          Route 3 against route 2
============== ==================================================================
rtl            pass (route 2: 39 registers with a different next state)
slack          setup -0.204 ns on 28 endpoints (route 2: -0.559 ns on 62); shift
               hold -0.065 ns at the fast corner (route 2: -0.101 ns)
electrical     4 slew and 3 capacitance pins (route 2: 30 and 27)
clocks         one clock pin at 173.7 ps at the typical corner (route 2: 162.5)
drc, lvs       pass
============== ==================================================================

``checks/clock_tree.tcl`` on the sign-off parasitics::

    ITEM slow partition_insertion_ns 3.467 5.1 PASS
    ITEM slow partition_skew_ns 0.619 0.6 FAIL
    SCHEDULE slow u_cw_buf/u_wrap/u_cwbuf/A_CLK planned -1.200 realized -1.311 PASS
    ITEM fast partition_insertion_ns 1.411 5.1 PASS
    ITEM fast partition_skew_ns 0.276 0.6 PASS
    SCHEDULE fast u_cw_buf/u_wrap/u_cwbuf/A_CLK planned -1.200 realized -0.533 FAIL

Hold buffers take 0.49% of the cell area (240 cells), and the scan shift check passes all four
chains (6,513 of 6,513 flops).

The layout, drawn from the final database (cells, macro and pins):

.. image:: fec_part_route3.png
