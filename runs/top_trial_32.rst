Top trial 32: the present RTL's top on partition trial 10's placed views
========================================================================

Trial 32 builds the top of 6251485's RTL (the present RTL: the top's modules as d9c638e left
them, with the partition of 6108c68 as a black box) from synthesis with the top's flow as
committed, on the views of partition trial 10 written from its placement (``ABSTRACT_SOURCE`` =
place), in run s18 beside that partition's route: ``make top-synth`` at one thread, then
``make top-place`` and ``make -f flow/route.mk LEVEL=fec_top global_route`` at 3 threads, in the
build folder of partition trial 10. It is to stop after global route, since the top is routed
on the routed partition's views, which run s18 had not written when the trial ran.

First placement (32a): the path table's select on an H-tree
-----------------------------------------------------------

============================= ================================================================
Stage (32a)                   figures
============================= ================================================================
synthesis                     133,357 cells (trial 31 on dfc8515: 131,690)
floorplan                     49.4% effective
placement, flow's own view    53%, setup -2.280 ns, TNS -229.9 ns
after the tree's repair       55%, setup -2.630 ns, TNS -137.6 ns, hold +0.046 ns; shift-mode
                              hold +0.049 ns after its own repair
global route                  0 overflow on every layer (Metal2 34.1%, Metal3 36.6%, Metal4
                              25.9%, Metal5 16.8%, TopMetal1 16.2%), 20.29 m of wire
global route, flow's setup    -2.871 ns before its repair, -2.811 ns and TNS -883.7 ns after;
                              hold -0.180 ns
antennas at global route      1,644 violations, 422 after 1,524 jumpers on 1,280 nets, then
                              517 diodes (and 776 diodes beside the partitions' pins)
============================= ================================================================

The worst paths of 32a start at ``u_in_port/beat_tag[2]`` and ends at the address generator's
``f1_residue`` registers (the ten that the report lists for core_clk). The placement step (``flow/fec_top/fanout_trees.tcl``) gives every
signal net of at least ``TOP_FANOUT_TREE_SINKS`` sinks an H-tree of buf_16 over the fields; the
bar of 1,000 was set for the core reset (make-signoff-1), and two nets of 4,440 and 9,845 sinks
take trees here, but
``beat_tag[2]``, the select of the path table's settings, has 1,044 sinks in this netlist and took
a tree too: eight buf_16 stages and six leaf buffers put the select at 4.645 ns before the first
gate of the address generator's arithmetic. 8530566 raises the bar to 2,000, which leaves the
two larger trees, and the place stage ran again from the same global
placement with that bar (32b).

Second placement (32b)
----------------------

============================= ================================================================
Stage (32b)                   figures
============================= ================================================================
placement, flow's own view    53%, setup -0.294 ns, TNS -1.089 ns (worst path
                              ``u_addr_gen/a_lane[531]`` to ``u_addr_gen/a2_row_base[62]``)
after the tree's repair       55%, setup -0.596 ns, TNS -3.032 ns, hold +0.046 ns; shift-mode
                              hold +0.049 ns after its own repair (-0.922 ns before)
global route                  0 overflow on every layer (Metal2 34.2%, Metal3 36.6%, Metal4
                              25.8%, Metal5 16.8%, TopMetal1 16.5%), 20.33 m of wire
global route, flow's setup    -2.301 ns before its repair, -2.221 ns and TNS -761.1 ns after;
                              hold -0.864 ns
antennas at global route      1,664 violations, 434 after 1,553 jumpers on 1,298 nets, then
                              552 diodes (and 776 diodes beside the partitions' pins)
electrical at global route    two slew pins (2.97 and 2.64 ns against 2.51, a scan-link tree
                              buffer and a hold buffer), one net at a fanout of 14, two at 9
============================= ================================================================

The second placement ran from 01:55 to 03:12 UTC at 3 threads beside the partition's route. With
the select off the H-tree, the tree step's repair reaches -0.596 ns, but global route reads
-2.221 ns: the worst paths are again the address generator's, from ``u_addr_gen/a_i`` to
``u_addr_gen/a2_read_address`` (9.7 ns of data between two clock-gate copies of
``u_stage_gate``), the cluster whose clock gates took offsets in top trials 28 to 30, and trial
31 on dfc8515 read -1.472 ns there. The worst hold (-0.864 ns) is the crossbar's ``dl_data`` into
partition 2's pins, judged against the placed partition's views, which carry the partition's
clock estimate from before its tree.

Not run: detailed route, the routed rounds, fill, GDS and any sign-off group on the layout; the
top is to be routed on the routed partition's views (``make top-route``), and its setup at global
route is further from closure than trial 31's. Sign-off's gate-level group on this trial's
synthesized netlist (``signoff run signoff/fec_top.toml --only gatesim``, 2 jobs) passes all 12
bench runs, ``test_mode`` and ``test_mode_traffic`` among them; its item for the final netlist
fails, since the trial has no ``6_final.odb``. The trial's databases are on the machine that ran
it and are not part of the repository.
