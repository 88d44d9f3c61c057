Top gate-level test_mode runs: a netlist older than the clock gates' test enable
================================================================================

Top trial 30's full sign-off run failed the ``test_mode`` and ``test_mode_traffic`` runs at gate
level on the synthesized and the final netlist, at every seed, while the same runs passed on the
RTL (runs/top_trial_30_signoff.txt)::

    fail synth/test=test_mode: BENCH FAIL test mode: beat 1 tag 0 data 7c90bb4c last 1000 status 80,
         expected 2bb053dc 1000 80 (at 13327.9 ns)
    fail synth/test=test_mode_traffic: BENCH FAIL first write lost, RCFG_CFG reads 00000000 (at 2253.0 ns)
    fail final/test=test_mode: BENCH FAIL scan_out d0000 before stitching (at 207.9 ns)

Cause
-----

We synthesized the top from a408f6d (``make top-synth``, 7 minutes) and ran the gate-level group
on that netlist alone (``signoff run signoff/fec_top.toml --only gatesim``, with a pin-only
Liberty of ``fec_part`` standing in for the missing partition views; the partition is simulated
from its RTL either way). All 12 top runs passed on the synthesized netlist from seeds 1 to 3 and
the all-ones start, ``test_mode`` and ``test_mode_traffic`` among them. The final-netlist items
could not run, since no layout of this synthesis exists.

We then put back, in a copy of the RTL, the clock gates' old test enable ``scan_en | test_mode``
that 9202997 replaced by ``scan_en``, and ran the RTL bench. Both runs failed with exactly trial
30's messages at the same times. With a gate held open in test mode, the gated registers, which
have no enable mux on their data, load on every ``scan_clk`` edge. ``u_reconfig``'s ``new_d``
diverges first, at 326.095 ns in ``test_mode_traffic`` (the first core edge after the power-on
reset) and at 707.900 ns in ``test_mode``, and the RCFG_CFG write of 1,876 ns is overwritten by
2,096 ns.

The run records say that the top trials from 14 on started from make-signoff-1's floorplan and
scan netlist, synthesized at aa4ea00, which is older than 9202997. So trial 30's netlists carried
the old test enable. Those netlists are no longer on this machine, so this rests on the records
and on the reproduction above, not on a reading of trial 30's netlist. Sign-off's equivalence
check holds ``test_mode`` at 0, where the two enables agree, which is why it passed.

The final netlist's ``test_mode`` run also failed the bench's check that ``scan_out`` is 0 in
test mode. That holds on the RTL, where the scan outputs are tied low until the flow stitches the
chains, but never on a stitched netlist, where they carry the chains' last flops. The bench now
judges only the steps in which ``scan_out`` changes, which must be ``scan_clk`` rising edges.

What follows
------------

The top is to be laid out again from synthesis for the RTL mends of dfc8515. The pending row for these two runs stays
until a top rebuilt from synthesis has run gate level on its final netlist.
