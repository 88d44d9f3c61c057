RTL fixes after the freeze: depth changes, EN at the handshake, PATH_STAT reset, ring reset
===========================================================================================

Five faults found at the ports of the frozen RTL (c5ae4d3) were mended together, each after a
test that fails on c5ae4d3. The top bench allows at most 12 runs, so the new checks live inside
existing runs: ``depth_changes`` (which replaces ``depths`` and still runs all of ``t_depths``
byte for byte), ``aligned``, ``reset_core`` and ``reset_all``. The ring node's reset race needs
reset skew, which a zero-delay port-level run cannot show, so its test is in the ring node's unit
bench, now run by ``make ci`` (``make bench-unit``).

Each test was run on a copy of c5ae4d3 with the new bench, cases and run list (``signoff run
signoff/fec_top.toml --only bench``), and on the mended RTL (``--only design,bench``).

===================================== =============================================== ===============
Fault and check                       c5ae4d3                                         mended
===================================== =============================================== ===============
EN falls while a depth change is      ``armed: path 7 PATH_STAT 0001000f after EN     pass
armed or draining (depth_changes)     fell``, ``RCFG_ARM 00010026``, ``draining:
                                      path 7 PATH_STAT 00020027``, wrong bytes from
                                      path 7's beat 0
Arm alone after a completed change,   ``path 5 beat 410: data d0a6544f ...            pass
and after a PATH_CFG write of the     expected fe565489`` (case ``t_change_again``)
path (depth_changes)
Beat taken while EN is 0 waits while  ``path 6 beat 0: data fec99987 ... expected     pass
EN rises; beat taken while EN is 1    82240742``, ``PATH_STAT 00000018, 5 beats
waits while EN falls (aligned)        taken since EN rose``; the other two rounds
                                      alone stop with no progress
Beat waiting when its path's          (after the EN fix, before the drop) ``path 15   pass
PATH_BASE moves onto another path's   beat 0: data ea245942 ... expected 82240742``
region (aligned)
PATH_STAT after power-up and after a  ``path 0 PATH_STAT 00006529`` at power-up,      pass
core reset in traffic (reset_core,    ``00000256`` after a core reset
reset_all)
Ring reset with a transfer in flight  14 errors: with ``busy_q`` cleared early and    pass
and a packet waiting, the reset's     the ready flops late, the mailbox loaded the
flops forced late (ring node unit     waiting packet, and in 4 of 6 such hits the
bench, 48 cases)                      core applied it as a write
===================================== =============================================== ===============

The changes:

- ``reconfig`` and ``path_table``: a fall of the changing path's EN cancels the change, armed or
  draining, and wins over a drain that starts in the same cycle. In the cycle after a commit the
  drain end and the old-depth constants are reloaded from the new depth, and a ``PATH_CFG`` write
  of the path that ``RCFG_CFG`` names runs the change's derive again; the armed end block is
  formed again after every derive, since a derive can end after the arm.
- ``in_port``: EN is applied at the handshake. A waiting beat records that its path's EN fell or
  that its path's settings were written, the restart goes to the first beat taken after a rise of
  EN, and a beat whose path's ``PATH_CFG`` or ``PATH_BASE`` was written while it waited is dropped
  as it leaves, with its credit returned.
- ``addr_gen``: the 16 path contexts take ``core_rst_n`` as an asynchronous reset.
- ``ring_node``: ``busy_q`` resets to 1, so every term of the mailbox's load enable resets
  closed; the first ring cycle after the release clears it as a cut that does not set ``DROPPED``
  again. The Murphi model ``ring_handshake`` follows the RTL (``make model``), and its
  ``no_ready_hold`` mutant is now caught by the assertion on the kind of cut.

Not exercised by the benches: a stale beat in the input register (the test has it in the skid
entry) and a settings write in the cycle of the handshake; a derive that ends after the arm
(checked only in a scratch simulation). The top's synthesis of this RTL has 131,690 cells against
129,846 for c5ae4d3's (``make top-synth``).

The partition's burst rate (a path that takes a run of beats right after its codeword end) is
not mended at dfc8515: ``checks/burst_rate.sh`` runs the partition bench's ``bursts`` run and reads
829 bytes per kilocycle for 16-beat runs after each codeword end at R = 2 and 997 for 8-beat runs
at R = 6 with the fixed regions of that commit. The shared blocks of b84053f mend it (record of
the shared block buffer plan).
