Partition trial 9: the shared block buffer from synthesis
=========================================================

Trial 9 builds the partition of b84053f's RTL, whose codeword buffer is the pool of 68
shared blocks (specification, "Shared blocks"), from synthesis with the flow as committed. It ran
from a snapshot of the working tree whose ``rtl/`` equals b84053f's: ``make part-place`` and
the tree at 14 threads, then global route at 7 threads, then detailed route and the later stages
(``make -f flow/route.mk LEVEL=fec_part final gds``) at 12 threads.

==================================== ========================== ==========================
Stage                                trial 9 (shared blocks)    trial 8 (staged buffer)
==================================== ========================== ==========================
synthesized cells                    37,526 (7,792 flops)       36,052 (7,333 flops)
floorplan, frozen outline            56.7% effective            54.3%
placement (flow's own view)          68%                        65%
after the tree                       74%, setup +0.050 ns,      71%, setup +0.311 ns,
                                     hold +0.050 ns             hold +0.071 ns
global route                         0 overflow, 5.66 m, 75%,   0 overflow, 5.30 m, 72%,
                                     setup -0.013 ns, hold      setup +0.070 ns
                                     +0.053 ns after its repair
layer use at global route            Metal2 72%, Metal3 58%,    Metal2 70%, Metal3 54%,
                                     Metal4 63%, Metal5 10%     Metal4 61%, Metal5 6%
detailed route, first passes         105,687, 96,415, 92,108,   93,210, 83,128, 79,871,
                                     28,926 violations          18,849 violations
==================================== ========================== ==========================

Synthesis to the tree took 9 minutes at 14 threads (15:02 to 15:11) and global route 18 minutes
at 7 threads. The worst path after the tree runs from ``u_byte_feed/position_q`` through the
codeword marks, the block start and the send to ``u_byte_feed/blocks_q`` (-2.116 ns before the
tree's repair, +0.050 ns after it). It is the block count's update from the send, which the old
per-path word count had in the same place, and it closes on the skew that the tree gives the
count's registers.

Global routing leaves the horizontal layers mostly empty and the vertical ones full: the
middle band between the south pins and the codeword buffer at the north edge runs vertically on
Metal2 and Metal4. A second global route from the same tree with Metal2 derated by 0.3 in place of
0.05 (to leave Metal2 to pin access, where the detailed router's first pass puts most of its
shorts) was still removing overflow in its 14th extra iteration of 40 and was stopped. The run
goes on with the committed derating.

The detailed route started at 15:30 at 12 threads. Its passes took 18 to 28 minutes each, and the
counts after the first five were 105,687, 96,415, 92,108, 28,926 and 16,836 violations, about a
tenth above trial 8's after its first passes, most of them Metal2 shorts in the first three
(64,588 after the first).

``runs/fec_part_trial_9.png`` shows the cells at global route (``make -f flow/route.mk picture``
on ``5_1_grt.odb``): the buffer SRAM at the north edge and the cells spread evenly over the rest,
with no empty channel left at 75%.

Not run: any sign-off group on the layout. The trial's databases are on the machine that ran it
and are not part of the repository.
