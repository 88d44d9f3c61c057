Partition trial 8: the partition of the mended RTL from synthesis
=================================================================

Trial 8 builds the partition from synthesis with the ring node of dfc8515, the only partition
module that the RTL mends of dfc8515 changed, on a new machine where no earlier database was left
(``make part-route``, 8 threads, from a snapshot of the working tree whose ``rtl/ring_node.sv``
and every other partition file equal dfc8515's). It ran the flow as it stands: the partition's
tree, global route, detailed route and then its three routed ECO rounds.

==================================== ======================= ==============================
Stage                                trial 8                 trial 7 (for comparison)
==================================== ======================= ==============================
synthesized cells, area              36,052, 737,390 um2     35,997, 735,203 um2
placement (flow's own view)          65%, WNS 0.000          65%
after the tree                       71%, setup +0.311 ns,   71%
                                     hold +0.071 ns
global route                         0 tracks overflow,      0 tracks after 3 rounds
                                     5.30 m, 72%, 0 antenna
                                     nets; setup +0.070 ns
                                     after its repair
detailed route (first passes)        83,128 violations after 81,686 after the first pass
                                     the first pass, 79,871
                                     after the second; each
                                     of the first three
                                     passes, 38 to 44 min
==================================== ======================= ==============================

Synthesis to global route took 20 minutes (19:09 to 19:29). The tree step's report read 0.59 to
1.72 ns of network latency at the slow corner in the flow's view (before routing; the sign-off
figures come from extracted parasitics).

The detailed route at 8 threads reached zero violations after about 4 h 40 min (19:29 to 00:09,
the router's reports at passes 5, 10, 15 and 20) and was then in its first antenna round, at
112 violations in its 11th pass, when the session stopped at 01:49 and took the run with it. No
routed database was written. The step ran again from the saved global route at 12 threads: its
first two passes gave exactly the same counts (93,210 and 83,128 violations) in 27 and 25
minutes against 44 and 42. It was stopped in its third pass, because the RTL was to change again (the input's restart
decision and the partition's codeword buffer) and the design is laid out once after those
changes. Trial 8's global route stands as the partition's
reference for the flow of dfc8515; no sign-off group ran on it.
