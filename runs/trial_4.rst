Trial 4: the top with the two-cycle context loop
================================================

This run placed fec_top from commit 21c29af, whose ``addr_gen`` writes each updated path context
through a register before it is used again and holds a stalled beat in a skid entry at the
request register (commit eed80fb). The partition abstract came from the placed partition of
route 2 (1,412 x 1,002 um, trial tree), so the top's outline grew to 5,920 x 2,960 um. Commands,
in a clone of that commit with its own build folder::

    make -f flow/Makefile.inc top-synth
    make -f flow/stages.mk LEVEL=fec_part abstract ABSTRACT_SOURCE=place ABSTRACT_INPUT=<route 2>/5_place.odb
    make -f flow/stages.mk LEVEL=fec_top place FLOW_THREADS=4

================================ ================= =================
Figure                           trial 3           trial 4
================================ ================= =================
fec_top logic cells              57,130            62,460
fec_top outline (um)             4,820 x 2,408     5,920 x 2,960
utilization after placement      77%               51%
fec_top WNS / TNS (slow)         -1.820 / -2,026.9 -0.363 / -7.4
violating endpoints              --                65
================================ ================= =================

The context loop is gone from the worst paths. What remains is the slot arithmetic feeding the
in-beat bypass data and the crossbar's byte select::

    u_addr_gen/a2_slot[19] -> u_addr_gen/b_bypass_data[24]             -0.363 ns
    u_xbar/gen_select[3].byte_index[2] -> u_xbar/dl_data[27]           -0.284 ns

The first is a chain of about 25 single-drive gates with no long wire, so it is logic depth,
not placement. The placed WNS is within the trial target of -0.42 ns. The extra 5,330 cells
are mostly the context loop's precomputed candidates, which take the top further over its
ceiling of 24,000 (listed). The picture (``fec_top_place_trial4.png``) shows the top's logic
gathered in the south-west, below the banks, rather than in the middle band that the plan gives
it. Nothing holds it there, and the paths to the partitions' south edges are the longer for it.

Not run in this trial: clock tree and routing of the top.
