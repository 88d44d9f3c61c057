Trial 2: clock gating, flat synthesis and the scan timing fix
=============================================================

Trial 1 left the partition at three times its cell estimate and the top 9.75 ns short. Three
changes went into this run. Synthesis now runs Yosys's ``clockgate`` with ``sg13g2_slgcp_1``
before flop mapping (``flow/synth.tcl``), and the scan stage joins each gate's test enable to
``scan_en``; every holding register loses its feedback mux. Synthesis is flat, with ``/`` as
the hierarchy separator so instance names stay. The Chien power chain (trial 1's worst
partition path) keeps its odd powers as state. Databases: ``build/flow2/ci/fec_part/5_place.odb``
(built from an empty folder by the CI targets) and ``build/flow2/fec_top/5_place.odb``.

================================ ================= =================
Figure                           trial 1           trial 2
================================ ================= =================
fec_part logic cells             48,952            28,923
fec_part clock gates             0                 144
fec_part outline                 1137 x 1614 um    1137 x 1244 um
fec_part WNS / TNS (slow)        -0.328 / -2.305   +0.109 / 0
fec_top logic cells              79,129            56,532
fec_top WNS / TNS (slow)         -9.751 / -34,763  -0.776 / -764.9
================================ ================= =================

The first placement of the top in this trial read -4.426 ns, but its 546 worst endpoints were
false: ``scan_en`` into the tone and ring flops was timed against pairs of ``core_clk`` and
``dmt_clk`` edges, and repair stalled on them. ``flow/scan_timing.tcl`` now times ``scan_en``
into ``core_clk`` flops only and cuts the lockup-latch hops between trees; the rerun from
global placement gave the figures above. Its worst paths are::

    u_addr_gen/rq_wr[1] -> u_path_table/gen_path[*].dr_q[5]   -0.776 ns
    u_addr_gen/l_step[106] -> ...                              -0.771 ns

The first carries a chain of 15 ``sg13g2_buf_1`` left by timing-driven global placement (about
1.6 ns). Taking the buffers out without a new repair made timing worse; a proper fix was not
tried. This top run predates the split of the queue-forwarding lookup (commit 0be0520), which
removes trial 1's worst top path from ``rq_bank`` to the crossbar's bypass register; the next
top run will show its effect.

The scan shift check (``checks/scan_shift.sh``) shifted a pattern through all four partition
chains of the placed partition netlist (1630, 1630, 1630 and 1628 flops, 6,518 scan flops) with
no break. The partition bench passes both mutant bars on the RTL of 30ff792, and coverage of the
partition's RTL is 99.9% of lines and 97.6% of branches.

Not run: clock tree, routing, hold, IR drop. The top's cell count stays far over its ceiling;
``addr_gen`` (about 21,000 cells, mostly the 16 path contexts) is the cause.

.. image:: fec_part_place.png
.. image:: fec_top_place.png
