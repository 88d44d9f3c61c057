Shared block buffer plan
========================

With a fixed region of 64 words and a staging FIFO of five words per path, a path that takes a
run of beats right after its codeword ends cannot keep one byte per cycle. Its finished codeword
fills its own region while the other paths' regions have room. The partition bench's ``bursts``
run (``checks/burst_rate.sh``) measured 829 bytes per kilocycle with 16-beat runs at R = 2
(``p_burst16_r2``) and 997 with 8-beat runs at R = 6 (``p_burst8_r6``) on commit dfc8515. No fixed
split carries the 16-beat order, since with four readable paths the run needs 51 bytes beyond the
finished codeword, which is 76 words a path and 304 in all, against the SRAM's 256 words and the
20 staging words.

We replaced the regions with one pool of blocks that the four paths share and that is read in
result order. The plan was reviewed (design review, "Review of the shared block buffer", S1 to
S7), and the RTL of ``cw_buf``, ``byte_feed`` and ``fec_part`` now follows it. The specification
holds the design as built ("Shared blocks", "Deadlock freedom", "Peak occupancy and the pool
size" and "Buffer limits of the testbench"). This record keeps how the plan was chosen, what the
review found and what answered it, and the figures of the runs.

The plan as built
-----------------

``cw_buf`` has 68 blocks of four words. Blocks 0 to 63 are the 256x32 two-port SRAM and blocks
64 to 67 are flops beside it. Each path links its blocks in write order, every codeword starts in
a new block, and a block frees at the read grant of its fourth word or of its codeword's last
word. ``byte_feed`` counts a block from the send of the byte that completes the block's first
word, and holds such a byte while 68 blocks are counted. Results append the codeword's path and
word count to a FIFO of eight decoded codewords, and the read side reads each codeword whole in
that order. The regions, the staging FIFOs, the per-path word credits and ``free_path`` are gone.

The RTL of b84053f is the prototype that the plan ran on, unchanged. The review's
findings S1 and S2 were answered by rules that it already follows (below), and the other
findings by text and figures.

Cycle count
-----------

``model/shared_buffer.py`` counts the partition's input side and buffer cycle by cycle with the
bench cases' beat orders, and ``tests/model/test_shared_buffer.py`` pins its figures. Set to fixed
regions with staging FIFOs it gives the bench's 829 and 997 for the two burst cases, 1,000 for
the ten cases of the ``rates`` run, and the edges run's 164, 90 and 37 beats with ``cw_ready``
held low. Set to the pool it gives 1,000 for every bench mix and 305, 139 and 37 beats, and the
bench gives the same on the built RTL.

The model follows the RTL in the points that set the figures: the block start from bits 3 and 2
of the data byte count, the count at the send, the wait at 68, the free at the grant of a block's
fourth or last word with the count lowered at the edge that ends the grant, the grant in the
cycle after ``res_valid``, the four word credits and three cycles from a grant to
``rdata_valid``. It has no cut codewords.

Arrangements
------------

The count compared these arrangements over the bench mixes, four paths in step with 241 data
bytes at every even R up to 14, and runs and bursts after codeword ends at R = 14 (32 mixes). The
margin is the number of cycles by which the decode latency L may grow before a mix drops below
1,000 bytes per kilocycle. The state flops are the plan's estimates.

========================================== ===== ======== ====== ==========
Arrangement                                Flop  Worst    Least  State
                                           words rate     margin flops
========================================== ===== ======== ====== ==========
regions of 64 words, staging FIFOs         20    829      none   810
single words, links per word               2     1000     3      2,820
single words, links per word               8     1000     27     3,070
blocks of two words                        4     1000     4      1,470
blocks of two words                        8     1000     20     1,620
blocks of four words                       12    996      none   1,100
blocks of four words                       16    1000     13     1,230
========================================== ===== ======== ====== ==========

Links per word cost 9 bits for each of 256 words, more than the flop blocks save. With blocks of
four words filled across codeword ends, a path's open codeword can span 17 blocks, and the count
stops for good in ``p_burst_r4`` with 64, 66 and 67 blocks, every path holding 16 or 17 blocks
and no codeword decoded. With 68 blocks it runs, but ``p_burst8_r6`` gives 999, so every codeword
starts in a new block. Twelve flop words give 996 for four paths in step at N = 255, R = 14, and
sixteen are the fewest that keep every mix at full rate.

Review findings
---------------

The review read the plan against the requirements alone and worked it through by hand and by a
cycle count of its own. It found no deadlock and no legal mix below one byte per cycle at the
nominal latency, and seven faults of the plan's text and figures.

==== ======== ==========================================================================
Item Severity What answered it
==== ======== ==========================================================================
S1   high     A cut codeword keeps its blocks. The RTL's close byte, which ``byte_feed``
              sends when EN falls inside a codeword, sends the partial word as the
              codeword's last word and ends the codeword. ``end_ndata`` counts only the
              bytes sent, so ``ready_words`` equals the words sent, and the codeword gets
              an ordinary result and drains. The review suggested a result marked as cut,
              which is not needed, because the interface document leaves a cut
              codeword's bytes and status undefined. ``p_cut`` in the edges run covers it.
S2   medium   No reset state. A core reset sets the free mask to all 68 blocks and clears
              the count, lists, FIFO, current codeword, credits and valid flags in one
              cycle, and the rest is read only after it is written. A ring reset alone
              keeps the settings and cuts no codeword. The edges run's core reset at 68
              blocks and the reset runs cover it.
S3   medium   The least margin was stated as 24 cycles over the bench cases only. Over the
              sweep it is 13 cycles, at four paths in step at N = 255, R = 14.
S4   low      Text and table disagreed on the edge that samples a read. Every step is now
              named by the edge that ends a given cycle.
S5   low      "Open" had two meanings. It now means not yet ended, and "holding a slot"
              takes the other.
S6   low      The first grant was said to free a block. The first block frees at the grant
              of its fourth word.
S7   low      The flop table missed 35 flops. It now lists every flop and matches a
              generic synthesis, and the cell figure is taken again.
==== ======== ==========================================================================

Timing
------

Each step takes effect at the edge that ends the named cycle. Cycle t is the cycle in which
``byte_feed`` sends the byte that completes a word, r that of ``res_valid`` and g that of a grant.
The plan's text had the SRAM sample a read at the edge that ends g, and its table at the edge
that ends g+1. The RTL loads ``read_en_q`` at the edge that ends g, so the SRAM samples at the edge
that ends g+1, as the table said.

========= ===================================================================================
Cycle     At the edge that ends the cycle
========= ===================================================================================
t         byte stage loaded, block count raised if the word starts a block
t+1       block taken, link and path list written, write register loaded (later if the
          syndrome unit holds the byte stage)
t+2       word written through SRAM port A or into its flop word
r         codeword appended to the FIFO of decoded codewords
g         read register loaded, block freed and taken off the count if the word ends it
g+1       SRAM port B samples the address, or the flop read register takes the word
g+2       output register loaded
g+3       word taken into the readout's word queue (``rdata_valid`` high in g+3)
========= ===================================================================================

A block freed in g is taken again in g+1 at the earliest and rewritten at the edge that ends
g+2, one edge after its last read was sampled. The first grant of a codeword comes in the cycle
after ``res_valid`` and frees a block only if the codeword has one word. Otherwise the first block
frees with the fourth grant, three cycles later.

Flops
-----

A generic Yosys synthesis (``read_slang``, ``synth -flatten``, the SRAM wrapper as a black box,
not mapped to the library) of the two modules at commit 2669e36 and on the RTL of b84053f gives:

=========== ===================== =====================
Module      2669e36               b84053f
=========== ===================== =====================
cw_buf      3,090 cells, 873      4,314 cells, 1,352
            flops                 flops
byte_feed   1,239 cells, 307      1,074 cells, 287
            flops                 flops
=========== ===================== =====================

The 1,352 flops of ``cw_buf`` are exactly the state table of the specification's "Shared blocks".
The plan counted 1,234 new flops and 810 removed, 424 more. It counted the read credits (3), which
were there before, as new, and it left out the ninth address bit of the write and read
registers (2), the SRAM stage's flop block flag and path (3), the flop read register (32) and the
byte stage's block flag (1), so the gain is 424 - 3 + 38 = 459. The plan gave 4,327 cells for
``cw_buf``, the sum of the two old modules' figures, where the synthesis above gives 4,314. The flow's synthesis
(``make part-synth``) of the built RTL has not been read here.

Margins
-------

With 68 blocks the count ran the bench mixes and 459 more: four paths in step at every even R
with N from 200 to 255 in steps of 5 and every N from 236 to 255 (252), runs of 2 to 64 beats
after every codeword end (126), bursts of 12 to 160 bytes after four aligned ends (45) and parked
mixes (36). Every one runs at 1,000 bytes per kilocycle at the nominal L. The margins were
searched up to 48 cycles, and for each mix with a margin of 25 or less every smaller latency was
run as well, to check that the rate does not dip and come back.

For every even R the least margin of four paths in step falls at 241 data bytes, which fill 16
blocks with 61 words. Four paths in step at N = 254 with R = 13, which the settings do not allow,
were run for the review's comparison.

======================== ==== ==== ====== ======
Mix                      R    L    Peak   Margin
                                   blocks cycles
======================== ==== ==== ====== ======
four in step, N = 255    14   27   68     13
four in step, N = 254    13   25   68     15
four in step, N = 253    12   24   67     16
four in step, N = 251    10   21   67     19
four in step, N = 241    0    6    67     22
``p_four_r0``            0    6    67     24
``p_r2``                 2    9    67     27
``p_burst16_r2``         2    9    66     30
``p_burst8_r6``          6    15   67     25
runs of 2 to 12 beats    14   27   68     13
bursts of 12 to 48 bytes 14   27   68     13
======================== ==== ==== ====== ======

The least margin is 13 cycles, for four paths in step at N = 255, R = 14, and the runs and bursts
at R = 14 share it. The review's own count gave 15 there. With 67 blocks that mix runs at 996
bytes per kilocycle, and ``p_four_r0``, ``p_r2`` and ``p_burst16_r2`` keep 9, 14 and 17 cycles. A
69th block would raise the least margin to 29 cycles (``p_four_r0`` 40, ``p_r2`` 43). The pool
keeps 68 blocks.

Runs
----

The partition bench of b84053f (``signoff run signoff/fec_part.toml --only
lock,design,bench,coverage``, run s16b, with the cases ``p_cut`` and ``p_block_stage`` that the
review asked for):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 142 s
    figures: bench_cycles=16624 bench_bytes_per_kcycle=1000

The edges run prints these lines, and the ``bursts`` run (``checks/burst_rate.sh``) on the same
RTL the last:

::

    path 0 cut before dl beat 160: 80 cw beats out, CW_COUNT 2
    path 0 cut before dl beat 313: 153 cw beats out, CW_COUNT 2
    path 0 cut before dl beat 500: 261 cw beats out, CW_COUNT 2
    p_hold with cw_ready low after p_cut: 305 beats taken
    p_hold with cw_ready low after a core reset: 305 beats taken
    p_slots with cw_ready low: 37 beats taken
    p_consecutive with cw_ready low: 139 beats taken
    p_block_stage with cw_ready low: 308 beats taken
    CHECK burst_rate PASS burst_rate=1000 (p_burst16_r2 1000, p_burst8_r6 1000)

Each new check was seen to fail on a copy of the RTL with one fault: a block counted at
``word_valid`` in place of the send (``p_block_stage`` took 506 beats), a codeword's last one-word
block neither freed nor unlinked (wrong data after the first restart of ``p_cut``), that block
unlinked but not returned (298 beats in ``p_hold`` after ``p_cut``), and no close byte when no
bytes are packed (213 beats out and ``CW_COUNT`` 1 after the third cut). Run s16, the earlier
bench with only the two limits changed, gave the same rates and limits, and the mutant runs of
both levels ran with it (partition 30 of 30 and 17 of 20, top 29 of 30 and 19 of 20).

================================== ============================ ==========================
Figure                             Regions and staging          Shared blocks
                                   (dfc8515 unless named)       (b84053f)
================================== ============================ ==========================
``p_burst16_r2``, bytes per kcycle 829                          1000
``p_burst8_r6``, bytes per kcycle  997                          1000
``rates`` run, ten cases           1000 (db1d043)               1000
``p_hold`` beats, ``cw_ready`` low 164                          305
``p_consecutive`` beats            90                           139
``p_slots`` beats                  37                           37
coverage, lines and branches       99.9% and 98.4% (c5ae4d3)    99.87% and 98.50%
``cw_buf`` and ``byte_feed`` flops 1,180 (2669e36, generic       1,639 (generic synthesis)
                                   synthesis)
================================== ============================ ==========================

``p_hold`` now stops on a block start of path 0 with 68 blocks counted, and ``p_consecutive`` on
a last byte that waits for a slot with 37 blocks counted. ``p_consecutive`` therefore no longer
shows that a block counted in the byte stage holds its place, and ``p_block_stage`` in the edges
run covers that. Cut codewords in mid-block and at a block start are covered by ``p_cut``.

Not checked
-----------

The built RTL has not been through mutants, gate-level simulation, scan, equivalence or the flow.
The flow's synthesis of it is the source of the partition's cell count and utilization, and
``p_cut`` and ``p_block_stage`` give their figures in their own runs.
