Trial 3: the top with the forwarding lookup split
=================================================

This run rebuilt both levels with ``make -f flow/Makefile.inc top-place`` on commit 39fd27f, whose
RTL splits ``bank_sched``'s queue-forwarding lookup over two cycles (commit 0be0520). The
partition came out as in trial 2 (28,923 logic cells, no setup violation after placement, 59%
utilization). Database: ``build/flow/fec_top/5_place.odb``.

================================ ================= =================
Figure                           trial 2           trial 3
================================ ================= =================
fec_top logic cells              56,532            57,130
fec_top WNS / TNS (slow)         -0.776 / -764.9   -1.820 / -2,026.9
worst start point                u_addr_gen/rq_wr  u_addr_gen/l_step
================================ ================= =================

The path from ``rq_bank`` through the queue lookup to the crossbar (trial 1's worst top path)
is gone from the worst list. The top is now limited by ``addr_gen``'s context update loop, from
the step registers ``l_step`` to the path contexts ``context_mem``, which was already within
0.005 ns of the worst path in trial 2. In this run the loop carries an ``o21ai_1`` driving a
long net (1.32 ns) and a chain of 15 ``sg13g2_buf_1`` left by ``repair_timing``
(``rebuffer64190`` to ``rebuffer64202`` and more, about 1.6 ns)::

    u_addr_gen/l_step[155] -> u_addr_gen/context_mem[339]   -1.820 ns

We tried the remedy that ``signoff help closing`` gives for such chains on a copy of this
database: all 125 ``rebuffer*`` cells removed, then ``repair_design`` and ``repair_timing
-skip_buffering``. WNS went to -2.100 ns (TNS -779 ns), so the chains are a symptom and the
loop itself is too long; the change was not kept. The difference from trial 2 comes from a
different netlist meeting the same marginal loop: the run-to-run spread of this loop is about
1 ns. A two-cycle context loop (a skid at the request register and the context written through
a register before reuse) brought the loop from 6.46 to about 5.8 ns of logic in a buffered
estimate but failed one top bench run (``reset_all`` from a random start), so it did not land.

Not run: clock tree and routing of the top.
