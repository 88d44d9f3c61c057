Top trial 31: the top of the mended RTL to global route
=======================================================

Trial 31 builds the top of dfc8515's RTL (the top modules that the RTL mends of dfc8515 changed: ``fec_top``,
``in_port``, ``path_table``, ``reconfig``, ``addr_gen`` and ``ring_node``) from synthesis with the
top's flow as committed, at 6 threads, on the placed views of partition trial 8 (the partition of
the same RTL, its LEF and three Liberty views written from its placement, ``ABSTRACT_SOURCE`` =
place). It is the first top since make-signoff-1 that runs from its own synthesis and floorplan
in one go; trials 14 to 30 were built on make-signoff-1's netlist (aa4ea00), whose clock gates
are open in test mode. It stopped after global route by design (``route.mk global_route``),
since the partition's routed views are needed before the top is routed. The trial ran from a
snapshot of the working tree whose RTL, flow and constraints equal dfc8515's, 21:17 to 23:41.

=========================================== ===============================================
Stage                                       trial 31
=========================================== ===============================================
synthesis                                   131,690 cells (c5ae4d3's top: 129,846)
placement, flow's own view                  53%, setup WNS -0.126 ns, TNS -0.462 ns
tree step, before its repair                setup -16.269 ns, hold -1.032 ns (the step's
                                            report comes before the repair hook)
after the tree's repair                     55%, setup -0.579 ns, TNS -6.570 ns, hold
                                            +0.038 ns; shift-mode hold +0.050 ns after its
                                            own repair (-1.054 ns before)
global route                                0 tracks of overflow on every layer (Metal2 and
                                            Metal3 at 33.5%), 18.91 m of wire, 12 min
global route, flow's setup                  -1.780 ns before its repair, -1.472 ns and TNS
                                            -207.7 ns after; hold -0.290 ns
antennas at global route                    1,489 nets, 364 after 1,368 jumpers, then 487
                                            diodes; 44 nets listed in the step's report
electrical at global route                  two RESET_B pins of bank 11's data registers at
                                            2.93 and 2.71 ns slew against 2.51; four nets at
                                            a fanout of 9 or 10 against 8
=========================================== ===============================================

The worst setup paths at global route start at the address generator's ``l_step`` and ``a_i``
registers and end at its ``w_context`` and ``a2_read_address`` registers, the same cluster whose
clock gates took offsets in top trials 28 to 30. Those offsets come only in the top's routed
rounds (four to six), which this trial did not reach.

Not run: detailed route, the routed rounds, fill, GDS, and any sign-off group. The trial's
databases are on the machine that ran it and are not part of the repository. The top of the mended RTL is to run again from its floorplan on the routed partition's views once partition
trial 8 is routed.
