Partition route 2: a wider outline, a routed ECO and the first sign-off run of fec_part
=======================================================================================

Route 1 ran short of vertical tracks along the horizontal cut through the middle of the
partition, where the datapath climbs to the buffer SRAM and comes back down to the south pins.
Route 2 keeps the utilization of the first floorplan and changes its shape: 2,900 sites give
1,412.16 x 1,001.70 um in place of 1,137 x 1,244 um. The tree is built from ``sg13g2_buf_4`` and
``_8`` under a ``buf_16`` root. The run used the flow of commit 051fb6a for placement to detailed
routing, in a clone with its own build folder at 8 threads, on the synthesized netlist of the
trial-3 CI build::

    make -f flow/stages.mk LEVEL=fec_part place
    make -f flow/route.mk LEVEL=fec_part global_route detail_route

Global route and detailed route
-------------------------------

With the wider outline, global routing closed with derating (0.15, 0.25, 0.1 and 0.1 on Metal2 to
Metal5) in 1 min 43 s, where route 1 needed none on Metal2 and Metal4::

    Metal2          263222        193692           73.59%             0 /  0 /  0
    Metal3          305628        153780           50.32%             0 /  0 /  0
    Metal4          283479        182579           64.41%             0 /  0 /  0
    Metal5          371937         25254            6.79%             0 /  0 /  0

Detailed routing took 46 minutes to zero violations (60,055 after the first pass, then 42,511,
40,423, 4,092, 432, 145, 22 and 0), and two antenna rounds (430 and 3 diodes) routed clean again.

Extraction and the ECO
----------------------

Setup read -0.100 ns on global-route parasitics, but -0.827 ns on extracted ones and -1.535 ns in
sign-off, which reads the slow corner with 1.12 times the nominal capacitance. The worst paths
run from ``u_ribm/discrepancy`` into ``delta[0]`` through single-drive NAND gates and
``sg13g2_buf_1`` on long nets. ``flow/eco.tcl`` (commit 92dd2cb and later) repairs the routed
database on extracted parasitics, scaled by 1.12 and 0.88 for the slow and fast corners as
sign-off does, and reproduced sign-off's -1.535 ns exactly before the repair. It also:

- splits the one clock buffer that the tree builder left with 16 loads against the kit's limit of 8
  (``clkbuf_0__26759_``);
- brings the ring tree level with the core tree with 18 buffers at its root (ring registers at
  3.417 ns against the core mean of 3.391 ns), because in shift and capture one scan_clk drives
  both trees and the first sign-off run missed hold from ring to core registers by 1.56 ns and
  the shift port skew by 0.67 ns;
- sizes 90 cells and adds 49 buffers (setup +0.019 ns, hold +0.050 ns on the scaled values).

The router keeps no wire of a net that has a guide (a first try that kept the unchanged nets'
wires started from 550,000 violations), so the ECO routes the whole block again from a new
global route.

Finish and sign-off
-------------------

Fill, extraction and stream-out ran with ``flow/finish.tcl`` and ``flow/route.mk`` of commit
3ed3649, and the hand-off views were written from the routed database one corner a session
(``make -f flow/stages.mk LEVEL=fec_part abstract ABSTRACT_SOURCE=final``). The first sign-off
run on the ECO database stopped in four groups because the ECO had given a new net its cell's
name, which the sign-off netlist reader refuses; the nets were renamed on that database
(commit 17ccdcd changes the ECO to avoid it) and the final views, GDS and sign-off were made
again. ``signoff run signoff/fec_part.toml --record`` (full, both modes; the figures went into
``runs/signoff.csv``) ended ``SIGNOFF OPEN fec_part (not signed off): 25 passed; open: rtl,
slack, clocks, electrical``, every failure being on the pending list:

============== =========================================================================
Group          Result
============== =========================================================================
routing, drc,  pass (no DRC, LVS or antenna violation; the SRAM is a black box to DRC
lvs, antenna   and LVS)
ir, grid,      pass
power
equiv,         pass
structure,
crossings
bench,         pass (15 runs, coverage as in CI)
coverage,
gatesim
slack          fail: setup -0.559 ns at the slow corner, 62 of 13,233 endpoints
               (``u_ribm/discrepancy`` to ``delta[0]``); shift hold -0.101 ns at the fast
               corner on 36 scan and ring endpoints
electrical     fail: 30 pins over the slew limit and 27 over 300 fF at the slow corner,
               on long nets (``u_rs_engine/busy`` 455 fF)
clocks         fail: one clock pin at 162.5 ps against 150 ps at the typical corner
============== =========================================================================

The ECO's own estimate after its repair read +0.019 ns; the whole block was then routed again,
and the new wires of the ribm loop came out longer. The next ECO round needs the repair on the
new wires, and the ribm loop is the place for the skew schedule that the plan allows for loop
registers. ``checks/clock_tree.tcl`` on the final database with the same scaled parasitics::

    slow: 6419 flops, arrival 3.054 to 3.527 ns, mean 3.287 ns
    fast: 6419 flops, arrival 1.234 to 1.452 ns, mean 1.330 ns
    SCHEDULE slow u_cw_buf/u_wrap/u_cwbuf/A_CLK planned -1.200 realized -1.512 FAIL
    SCHEDULE fast u_cw_buf/u_wrap/u_cwbuf/A_CLK planned -1.200 realized -0.624 FAIL

The chain was capped at eight stages in this run (-1.38 ns at the tree stage, -1.51 ns after
the ring delay and the ECO); later commits allow sixteen. ``checks/hold_buffer_area.tcl``: 179
hold buffers, 0.36% of the cell area (PASS).

============================ ================= ========= ======== ======== ==============
Stage                        Setup WNS / TNS   Hold WNS  Overflow DRC      Cell area (um2)
============================ ================= ========= ======== ======== ==============
placed                       +0.445 / 0        --        --       --       804,258
tree and repair              +0.119 / 0        +0.042    --       --       887,372
global route                 -0.100 / -0.100   -0.023    0        --       891,487
detailed route (extracted)   -0.827 / -20.985  +0.007    --       0        893,910
ECO, sign-off RC before      -1.535 / -107.4   +0.015    --       --       --
final, sign-off              -0.559 / -10.61   -0.101    --       0        898,003
============================ ================= ========= ======== ======== ==============

Not run: the flat timing across the hierarchy and the top's use of these views, since the top
was not routed in this session.

.. image:: fec_part_route.png
