Trial 1: first synthesis and placement of both levels
=====================================================

The first full-size synthesis of ``fec_part`` (BM_PE = 25) and ``fec_top`` went through ORFS
synthesis (hierarchical, ABC area script) and the team's floorplan, scan swap, grid and
placement stages at 8 threads. The partition ran on the RTL of the partition commit's working
tree, the top on the RTL of commit e51e3e9. Databases: ``build/flow/fec_part/5_place.odb`` and
``build/flow/fec_top/5_1_global.odb``.

Partition
---------

=============================== ====================================
Figure                          Value
=============================== ====================================
logic cells                     48,952 (52,417 with buffers and ties)
outline                         1,137 x 1,614 um
utilization after placement     58%
scan                            6,475 flops in 4 chains, 1 lockup latch
WNS / TNS, slow corner          -0.328 ns / -2.305 ns, 8 endpoints
=============================== ====================================

Every failing endpoint is ``u_rs_corrector/u_chien/powers[7][*]``, computed through four
GF(256) multiplies in series (``u_x2``, ``u_x3``, ``u_x6``, ``u_x7``), 7.8 ns of logic. The fix
is in the RTL: no stage keeps more than two multiplies in series. The outline is far larger
than the plan's 815 x 920 um because the partition is three times its cell estimate; about
5,200 holding flops each cost a mux because the kit has no enable flop and the first synthesis
inserted no clock gates. A later experiment with Yosys's ``clockgate`` on the same RTL gave
23,770 instead of 31,371 cells for a plain ``synth``/``abc`` mapping.

Top
---

The top has 79,129 logic cells (96,047 in all) against the estimate of 12,000, of which
``u_addr_gen`` is 47,000 with 4,082 flops of path context. After global placement and
``repair_design`` the slow corner gave WNS -9.751 ns and TNS -34,763 ns over 10,960 endpoints.
The worst path starts at ``u_addr_gen/slow_active`` and runs through about 60 logic levels to
``u_addr_gen/context_mem[*][15]``, 18 ns. ``repair_timing`` was stopped because it could not
converge on a miss of that size. The cause is the RTL's context update loop and its stall
fan-in, so the next step is in the RTL, not in the flow.

Not run: clock tree, global and detailed routing, hold, IR drop.

.. image:: fec_part_trial_place.png
.. image:: fec_top_trial_global.png
