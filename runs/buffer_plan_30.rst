Shared codeword buffer: plan under review
=========================================

Issue 30 asks for a codeword buffer that keeps one byte per cycle when a path takes a run of
beats right after its codeword ends, where the fixed 64-word regions give 829 bytes per
kilocycle with 16-beat runs at R = 2 and 997 with 8-beat runs at R = 6 (``checks/burst_rate.sh``).
The plan below is the specification text that would replace "Regions and staging", "Deadlock
freedom" and "Peak occupancy and the staging depth" once the buffer is built. It is not built in
the design. Its review found seven faults (design review, "Review of the shared block buffer",
S1 to S7), one of them high (a cut codeword), so the plan is to be revised first.

Cycle count. ``model/shared_buffer.py`` counts the partition's input side and buffer cycle by
cycle with the bench cases' own beat orders (``tests/model/test_shared_buffer.py`` pins its
figures). Set to the present RTL it gives exactly the bench's 829 and 997 and 1,000 for the ten
``rates`` cases, the staging margins of the specification's table and the edges run's buffer
limits (164, 90 and 37 beats). Set to this plan it gives 1,000 bytes per kilocycle for every mix
below and for 315 more (runs of 2 to 64 beats after each codeword end at every even R, four in
step at N = 200 to 255).

Prototype. A scratch copy of the RTL with ``cw_buf`` rewritten and ``byte_feed`` and ``fec_part``
changed, outside the repository, ran the partition bench with Verilator: 1,000 bytes per
kilocycle on ``p_burst16_r2`` and ``p_burst8_r6`` through ``checks/burst_rate.sh``, and every run
of the partition's bench list with the edges run's two buffer limits changed to the counts
predicted above (305 and 139 beats). It has not been through synthesis, four-state, scan,
gate-level, coverage or mutant runs, and it carries none of the review's fixes.

Plan
----

``cw_buf`` keeps the data words of every codeword from the cycle in which ``byte_feed`` sends
them until the readout has read them. The four local paths share one pool of 68 blocks of four
words. Blocks 0 to 63 are the 256x32 two-port SRAM (block b is addresses 4b to 4b+3), and blocks
64 to 67 are 16 words of flops beside it. Each path keeps its blocks in a linked list in the
order it wrote them, and a codeword always starts in a new block, so a block never holds words
of two codewords. Reads take decoded codewords whole, in the order in which their results
arrive, which is the order in which the codewords ended.

This replaces the fixed regions of 64 words and the staging FIFOs of five words a path. A path
that takes a run of beats right after its codeword ends needs more than its own region while
the other paths need less than theirs, and no fixed split of 256 words serves every mix.

Blocks and reads
^^^^^^^^^^^^^^^^

A byte that completes a word (the fourth byte, or the codeword's last data byte) sends the word
to ``cw_buf``. Word w of a codeword lies in word w mod 4 of the codeword's block w div 4, so
words 0, 4, 8 and so on each start a block. ``byte_feed`` knows this from its data byte count
(bits 3 and 2 are zero), marks the word with ``word_block``, and counts blocks from the cycle it
sends a block's first word until ``cw_buf`` frees the block. A byte that completes a block's
first word waits while all 68 blocks are counted. No other byte waits for buffer space. Because
the count starts at the send, a block whose first word is still in the byte stage is counted.

An arriving word with ``word_block`` set takes the lowest-numbered free block, which becomes the
last block of its path's list, and goes to its word 0. Any other word goes to the next word of
the path's last block. Writes pass the write register as before, so the SRAM or the flop word
takes the word one edge after ``word_valid``. The lowest-numbered rule fills the SRAM first, so
the flop blocks are used only near the peak.

``res_valid`` appends the codeword's path and word count (``ready_path``, ``ready_words``) to a
FIFO of decoded codewords. The read side takes the head entry into its current codeword at the
first grant and grants one word per cycle while the readout's word queue (four words) has room.
The word's address is the path's first block and its word counter. A grant of a block's fourth
word, or of the codeword's last word, frees the block. Its bit is set in the free mask in that
cycle, ``free_valid`` tells ``byte_feed``, and the path's first block becomes the next block in
its list. A path whose only block is freed has an empty list, and its next block becomes both
its first and its last block, also when that block is taken in the same cycle.

The SRAM samples a read on the edge after the grant. A flop block is read into a register on the
same edge, and the SRAM output register takes one or the other, so ``rdata_valid`` follows the
grant by three cycles either way. A freed block can be taken in the cycle after its free by a
word that was already in the byte stage, and that word reaches the SRAM on the edge after. The
last read of the block was sampled one edge earlier.

=================== ================================================== =====
State               Contents                                           Flops
=================== ================================================== =====
free mask           one bit per block                                  68
block links         next block of the same path (68 x 7)               476
flop blocks         blocks 64 to 67 (16 x 32)                          512
path lists          first and last block, read and write word (4 x 18) 72
list flags          path holds a block (4 x 1)                         4
decoded codewords   path and word count (8 x 9), pointers and count    82
current codeword    path, words left and valid                         10
read credits        readout's word queue, as before                    3
block count         ``byte_feed``, blocks counted                      7
=================== ================================================== =====

The design removes the region pointers, region and readable word counts, staging FIFOs and
their pointers, the per-path word credits and the read turn, 810 flops in all, so the partition
gains about 420 flops. The allocation is a find-first over 68 bits, the link read a 68-way
multiplexer of 7 bits, and the flop block read a 16-way multiplexer of 32 bits. The staging
FIFOs' read and drain multiplexers go. A generic Yosys synthesis of a prototype of this RTL
(not the flow's synthesis, and not mapped to the library) gives the following, so the partition
grows by roughly a thousand cells against a ceiling of 58,000.

=========== ================= =================
Module      frozen            shared blocks
=========== ================= =================
cw_buf      3,088 cells,      4,327 cells,
            873 flops         1,352 flops
byte_feed   1,239 cells,      1,074 cells,
            307 flops         287 flops
=========== ================= =================

Timing
^^^^^^

Cycle t is the cycle in which ``byte_feed`` sends the byte that completes a word, and cycle g
the cycle of a read grant.

========= =============================================================================
Cycle     Event
========= =============================================================================
t         block counted if ``word_block`` (visible in t+1)
t+1       ``word_valid`` at ``cw_buf``, block taken from the free mask, link written,
          write register loaded
t+2       SRAM port A or the flop word written on the edge that ends the cycle
r         ``res_valid``, entry appended to the decoded FIFO (readable from r+1)
g         grant, block freed if the word ends it, ``free_valid`` to ``byte_feed``
g+1       SRAM port B samples the address, flop word loaded into the read register
g+2       SRAM output register loaded from the SRAM or the flop read register
g+3       ``rdata_valid`` to the readout
========= =============================================================================

The decode latency L of the section on decode latency is unchanged. The first grant of a
codeword comes two cycles before the first byte that can use the block it frees, as before, but
a block is freed only at its fourth word, so the room comes back in steps of four words.

Read order
^^^^^^^^^^

We read decoded codewords in result order because it is the only order in which a codeword is
never held behind one that is still open. A codeword that has ended has all its words written
(the last one on the edge after t+1, and its result comes at least four cycles later), so the
head of the FIFO is always readable. This is not the arrival order that can deadlock. With path
A at N = 255 and path B at N = 64, B's codewords are read as their results come, while A's open
codeword holds at most 16 blocks and waits for its own bytes.

The readout loads each codeword's result with its first byte, from the path's FIFO of slot
numbers. Result order is a legal read-grant order for it, so the readout does not change.
Because loads now follow result order, one FIFO of slot numbers would also do, but we keep the
readout as it is.

Deadlock freedom
^^^^^^^^^^^^^^^^

A codeword that has ended always leaves. Its syndromes reach the array through a queue that
only the array drains, and its result has a slot that it took with its last byte. The result
appends the codeword to the decoded FIFO, every codeword ahead of it there has ended too, and
each grant needs only a word queue credit, which the readout returns as it steps bytes. The
stepper needs only the codeword's result, which is in a slot, and a beat slot of ``cw_out``,
which ``cw_ready`` empties. Every block of the codeword is freed when its last word is granted,
because no block holds words of a later codeword.

The input can therefore stop only at a byte in the byte stage that waits for the syndrome
queue, at a last byte that waits for a slot, or at a byte that completes a block's first word
while 68 blocks are counted. The first two are as before. In the third, let the waiting byte
belong to path P. A codeword has at most 255 data bytes, 64 words or 16 blocks, so P's open
codeword, which needs another block, holds at most 15, and each other path's open codeword holds
at most 16. Open codewords hold at most 63 counted blocks (a block counted in the byte stage
belongs to one of them), so at least 5 counted blocks belong to codewords that have ended. Those
leave, their blocks are freed, and the byte goes. The pool would need only 64 blocks for this,
so the flop blocks serve the rate alone.

Each step rests on a rule of the RTL:

=========================================================== ===================================
Step                                                        Rule
=========================================================== ===================================
a block holds words of one codeword                         ``byte_feed`` sets ``word_block``
                                                            for words 0, 4, 8 of a codeword
counted blocks cover every block taken or about to be      ``byte_feed`` counts a block at the
                                                            send, and frees at ``free_valid``
a free block exists when a ``word_block`` word arrives      the byte waits while 68 are counted
an ended codeword's words are all readable                  grants serve only decoded codewords,
                                                            in result order
a freed block is not rewritten before its last read         writes pass the write register, and
                                                            a block is taken the cycle after
                                                            its free at the earliest
eight open codewords leave                                  unchanged slot rule of the readout
=========================================================== ===================================

We worked the following states through the design, and through the cycle count where it could
build them.

All four paths hold open codewords that each need one more word. If that word is inside the
path's last block it needs no space. If it starts a block, take four paths at N = 255, R = 0 with
60 words each (15 blocks) and the next byte completing word 61. The open codewords hold 60
blocks, so 68 counted blocks mean 8 blocks of ended codewords, and the byte goes after the
readout frees one of them.

A block shared by an ended codeword's tail and an open codeword's head. The rule of a new block
per codeword forbids this, because with it a path's open codeword spans up to 17 blocks (its
head in the block that holds the previous codeword's tail). Four such paths need 68 blocks of
open codewords alone. The cycle count builds the state with blocks filled across codeword ends
in ``p_burst_r4`` (R = 4, so 63 words a codeword and a shifting offset): with 64, 66 and 67
blocks it stops for good with every path holding 16 or 17 blocks and no codeword decoded. With
68 blocks it runs, but ``p_burst8_r6`` gives 999 bytes per kilocycle, so we keep the new block
per codeword.

Staging full. There is no staging FIFO. The flop blocks belong to the pool and are read where
they are written, so no word waits to move into the SRAM and the read side never finds the next
word of a decoded codeword missing. A pool full up to its flop blocks is the state above.

Results waiting for slots. A last byte waits while eight codewords are open. All eight have
ended, so they leave as shown, the oldest first, and the readout frees one slot with each first
byte. This holds with the pool full at the same time.

Output stalled. With ``cw_ready`` low, ``cw_out`` fills its beat slots, the stepper stops, the
word queue fills, grants stop, and the input stops when 68 blocks or eight open codewords are
counted. Nothing on the output side waits for the input, so the partition goes on when
``cw_ready`` rises. The cycle count holds the output from the start of ``p_hold``,
``p_consecutive`` and ``p_slots``, then releases it, and each case runs to its end.

Peak occupancy and the flop blocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pool holds the data words of open codewords and of ended codewords not yet read, counted in
whole blocks. Reads run at one byte per cycle once a result is in, and a block comes back only
after its fourth word is read.

Four paths in step at N = 255, R = 0 (``p_four_r0``) set the peak in blocks. Each path ends a
codeword of 64 words (16 blocks) within one round of beats, and takes the first block of its
next codeword with its next beat. When the fourth path does so, the readout has freed one block
of the first path's codeword, so 4 x 16 - 1 + 4 = 67 blocks are counted. A later result, or a
slower readout, leaves that block in place and the next block start waits. With 68 blocks the
pool takes L larger by 24 cycles before this mix drops below one byte per cycle.

A path that takes 16 beats right after its codeword ends (``p_burst16_r2``) sets the peak in
words, 258 words in 66 blocks, since each 253-byte codeword ends in a word with one byte. One
path alone needs only its finished codeword and L bytes of the next, 17 blocks at R = 16. In the
parked mix the three parked paths hold 16 blocks each (63 words) and the fast path at most 17,
65 in all.

We chose the number of flop blocks from a cycle count of the partition (``model/shared_buffer.py``).
It models ``byte_feed``, the syndrome queue, the array and check stage at BM_PE = 25, the eight
result slots, ``cw_buf``, the readout's word queue and stepper, and ``cw_out``'s beat slots, cycle
by cycle. Set to the regions and staging FIFOs of the frozen RTL it gives the partition bench's
829 (``p_burst16_r2``) and 997 (``p_burst8_r6``) bytes per kilocycle, 1,000 for every case of
the ``rates`` run, the staging margins of 10, 15 and 10 cycles that the earlier design recorded,
and the 164, 90 and 37 beats that the ``edges`` run takes with ``cw_ready`` held low. The beat
orders are those of the case files. The margin is the number of cycles by which L may grow before
a mix drops below 1,000.

====================== ====== ====== ====== ====== ===========
Mix (bench case)       Bytes/ Peak   Peak   Margin Regions
                       kcycle words  blocks cycles (frozen)
====================== ====== ====== ====== ====== ===========
``p_r2``               1000   256    67     27     1000
``p_workload``         1000   244    64     >= 40  1000
``p_four_r0``          1000   254    67     24     1000
``p_short``            1000   20     8      >= 40  1000
``p_one_r16``          1000   67     17     >= 40  1000
``p_one_r2``           1000   66     17     >= 40  1000
``p_one_r0``           1000   65     17     >= 40  1000
one path, N = 6, R = 2 1000   2      2      34     1000
one path, N = 20, R=16 1000   3      3      >= 40  1000
one path, N = 32, R=16 1000   8      2      >= 40  1000
``p_burst_r4``         1000   253    67     28     1000
``p_burst_r6``         1000   254    67     25     1000
``p_burst16_r2``       1000   258    66     30     829
``p_burst8_r6``        1000   255    67     25     997
``p_parked_r16``       1000   256    65     >= 40  1000
``p_parked_r2``        1000   255    65     >= 40  1000
====================== ====== ====== ====== ====== ===========

The margin of 34 cycles for one path at N = 6 is set by the eight result slots and is the same
for every buffer. The count also ran mixes beyond the bench cases with 68 blocks: runs of 2 to
64 beats after every codeword end at every even R and at N = 200 to 253 (126 mixes), bursts of
12 to 160 bytes after four aligned ends (45), parked mixes with the parked paths at R = 0, 2, 4
and 16 against a fast path at every even R (36), and four paths in step at every even R and N =
200 to 255 in steps of 5 (108). Every one keeps 1,000 bytes per kilocycle.

We compared these arrangements, each with its smallest and next useful number of flop words:

========================================== ===== ========= ====== ===========
Arrangement                                Flop  Worst     Least  Flops
                                           words rate      margin (counted)
========================================== ===== ========= ====== ===========
regions of 64 words, staging FIFOs         20    829       none   810
single words, links per word               2     1000      3      2,820
single words, links per word               8     1000      27     3,070
blocks of two words                        4     1000      4      1,470
blocks of two words                        8     1000      20     1,620
blocks of four words                       12    1000      9      1,100
blocks of four words                       16    1000      24     1,230
blocks of four words across codeword ends  16    999       none   1,230
========================================== ===== ========= ====== ===========

Links per word cost 9 bits for each of 256 words, which is more than the flop blocks save. Twelve
flop words give a margin of 9 cycles and fall to 997 bytes per kilocycle with runs after every
codeword end at R = 14 in the wider mixes, so we use 16. That margin of 24 cycles is four times
the latency of the tightest mix, and it covers a change of the decoder's pipeline without a new
buffer plan.

Testbench limits
^^^^^^^^^^^^^^^^

The limits that the ``edges`` run checks with ``cw_ready`` held low change with the pool. The
cycle count gives these figures, and the partition bench gives the same on a prototype of this
RTL:

================= ====== ====== ===========================================================
Case              Beats  Frozen Where the feed stops
================= ====== ====== ===========================================================
``p_hold``        305    164    path 0's byte 68, which starts a block, with 68 counted
                                (34 blocks for each of paths 0 and 1)
``p_consecutive`` 139    90     a codeword's last byte, with eight codewords open and 37
                                blocks counted
``p_slots``       37     37     as before
================= ====== ====== ===========================================================

``p_consecutive`` now stops on a slot and no longer shows that a word in the byte stage is
counted. A new edge case should show this for blocks, with a block's first word in the byte
stage while 67 blocks are counted.

With these two limits changed, the prototype passes every run of the partition bench (``basic``,
``test_mode``, ``workload``, ``rates``, ``mixed``, ``p_gap``, ``backpressure``, ``edges``, the
three reset runs and both seeds of ``reset_all``) and the ``bursts`` run, which measures 1,000
bytes per kilocycle for ``p_burst16_r2`` and ``p_burst8_r6``.
