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

The detailed route started at 15:30 at 12 threads. After 20 passes, at 20:01, it stood at 107
violations (Metal2 shorts and spacing, 162 of them after pass 19), and it was still running when
the work of this session was landed. Its counts after each pass:

==== ======== ==== ======== ==== ======== ==== ========
Pass Count    Pass Count    Pass Count    Pass Count
==== ======== ==== ======== ==== ======== ==== ========
1    105,687  6    9,949    11   1,079    16   271
2    96,415   7    6,469    12   708      17   216
3    92,108   8    4,176    13   510      18   216
4    28,926   9    3,130    14   413      19   146
5    16,836   10   2,383    15   327      20   107
==== ======== ==== ======== ==== ======== ==== ========

The first passes took 18 to 28 minutes each and the later ones 7 to 20. Trial 8's route of the
staged buffer stood at 21 after its 20th pass and reached zero in its 23rd. The
first pass's Metal2 shorts (64,588) show the cause: global route fills Metal2 to 72%, the layer
that also carries the cells' pin access, and the derating that would leave Metal2 to the pins does
not route globally (above). A later run needs vertical room in the middle band, for example from
Metal5 (10% used) through a lower density there, before it is routed again. No routed database,
antenna round, ECO round, fill or GDS exists for trial 9 yet.

``runs/fec_part_trial_9.png`` shows the cells at global route (``make -f flow/route.mk picture``
on ``5_1_grt.odb``): the buffer SRAM at the north edge and the cells spread evenly over the rest,
with no empty channel left at 75%.

Sign-off's gate-level group on the trial's synthesized netlist (``signoff run
signoff/fec_part.toml --only gatesim -D flow=`` the trial's build folder, 3 jobs) passes all 12
bench runs on it, ``edges`` with ``p_cut`` and ``p_block_stage`` among them, each from three random
starts and from all ones. Its item for the final netlist fails, since the trial has no
``6_final.odb`` yet, and the equivalence group fails for the same reason. These are not sign-off
results of the layout.

Not run: any other sign-off group on the layout. The trial's databases are on the machine that ran it
and are not part of the repository.
