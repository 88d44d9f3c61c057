Busselton-FEC specification
===========================

Busselton-FEC is the receive forward-error-correction block of an eight-line VDSL2 line card in
IHP SG13G2. Bytes arrive from the constellation decoder four at a time, tagged with one of 16
latency paths (two per line). The top level ``fec_top`` deinterleaves every path through one
shared 48 KB memory of twelve 512x64 single-port SRAMs. Four identical hardened partitions
``fec_part`` (``u_part0`` to ``u_part3``, west to east) each decode the four paths of two lines
with a Reed-Solomon decoder and return corrected data bytes, which leave on one output stream.
A daisy-chained register ring carries the path settings and the error counters. The block runs
at 118 MHz (``core_clk``, 8.47 ns) with a planned clock skew schedule.

Ports, registers and the outcome of colliding requests are listed in the interface document
(Busselton-FEC interface). The review findings and their tests are in the design review
(Busselton-FEC design review).

Code definitions
----------------

The Reed-Solomon code is over GF(256) with the primitive polynomial x^8+x^4+x^3+x^2+1 and
alpha = 2. A codeword has N bytes (R+4 to 255) of which the last R are check bytes, R even
from 0 to 16 and t = R/2. The generator has the roots alpha^0 to alpha^(R-1). The first byte of
a codeword is the coefficient of x^(N-1). A path's codewords follow each other without gaps in
its deinterleaved data stream, the first starting at data byte 0.

The convolutional interleaver works on blocks of I bytes (I from 1 to 255) with depth D
(1 to 511, co-prime with I). Data byte n = kI + j (block k, index j) is sent at line position
q = kI + Dj, a delay of (D-1)j. Positions that no data byte maps to carry fill. The
deinterleaver delays the byte at position q by (D-1)(I-1-j), so every data byte leaves at
position n + (D-1)(I-1), in order.

The receiver recovers j and k of each line byte from counters alone::

    j = (DINV * (q mod I)) mod I      with D x DINV = 1 mod I
    k = (q - D*j) / I                 fill when q < D*j

Example: I = 3, D = 2, DINV = 2. Positions 0 to 8 carry n = 0, fill, 1, 3, fill, 4, 6, 2, 7,
and the deinterleaver returns 0, 1, 2, ... from position 2 on.

Deinterleaver
-------------

Memory layout
~~~~~~~~~~~~~

Each path owns one region of ``D x ceil((I-1)/2)`` bytes starting at ``PATH_BASE``. The region
holds ceil((I-1)/2) rows of D bytes. Branch j (0 to I-2) lives in row rho = min(j, I-2-j), as
the row's A branch when j = rho and as its B branch otherwise. The two branches of a row have
delays that add up to (D-1)I byte positions, so together they never hold more than D bytes. Byte
(j, k) sits in slot ``s = (k + c) mod D`` of its row, with c = 0 for the A branch and::

    c = floor(((D-1)(I-1) + I - 2 - (D+1) rho) / I) + 1    (B branch)

Its address is ``PATH_BASE + rho*D + s``. Branch I-1 has no delay and passes straight through;
so does every byte when D = 1, which needs no region.

In every byte slot the departing byte is read before the arriving byte is written, and the two
may share a location. Every term of the address steps by a constant from one byte slot to the
next (rho, s and c on the read side follow j = 0, 1, 2, ... and on the write side follow
j + DINV mod I), so ``addr_gen`` keeps a small context per path and needs no table.

We chose this layout over the plan's in-place triangular addressing. In-place addressing keeps
the region at exactly (I-1)(D-1)/2 bytes, but for D mod I other than 1 a location passes from
byte index to byte index in an order set by powers of D modulo I, so each path would need a
stored start address for every byte index, about 49 kbit for 16 paths, and the top has neither
the cells nor a spare SRAM for it. The row layout costs (I-1)/2 bytes a path more than the
requirement's (I-1)(D-1)/2 for odd I and (I+D-1)/2 more for even I. Sixteen paths at I = 254,
D = 25 therefore need 50,608 bytes and do not fit, although the requirement's count (48,576)
does. This shortfall is listed as open.

The layout was checked by the reference model for every co-prime (I, D) with I up to 255 and
D up to 40, and for a sample up to D = 511, by simulating each location and asserting that no
live byte is overwritten.

Bank mapping
~~~~~~~~~~~~

Byte address A (0 to 49,151) lies in bank ``A mod 12``, SRAM row ``(A div 12) div 8`` and byte
lane ``(A div 12) mod 8``. Consecutive addresses therefore fall in different banks, so the
bytes of one row, and most reads of one beat, spread over the banks.

Bank pipeline and stall rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One input beat is four line positions of one path. For each position the departing byte is read
(when its data index is 0 or more) and the arriving byte is written (unless it is fill). A read
issues at edge 0 (request register in ``addr_gen``), edge 1 (bank command register at the bank's
pin edge), edge 2 (SRAM), edge 3 (64-bit read register, and the delayed bypass lane), edge 4
(crossbar register) and edge 5 (partition input register), five edges without contention.

Reads go first. The reads of one beat that fall in distinct banks issue in one cycle; two reads
of one 64-bit word merge. Each further word in a bank that already has a read costs one cycle,
with ``in_ready`` low. A beat's writes enter the per-bank queues (four entries each) in its last
read cycle and drain oldest first in cycles in which that bank has no read; a beat whose write
finds its queue full waits with ``in_ready`` low.

``addr_gen`` runs six register stages ahead of the request register (input, settings fetch,
context update, slot arithmetic, address and bank mapping), so a beat reaches edge 0 six cycles
after ``in_port`` takes it. Credits for the partition are taken in the context stage. Some beats
are walked one position per cycle, each position becoming a ``dl_`` beat of its own with its own
credit: the beat that holds a path's first departure after the start of a path, the beat that
can hold the last old byte of a depth change, and beats fetched before a change took effect.

Forwarding rule
~~~~~~~~~~~~~~~

Delays of fewer than four byte positions occur whenever D is 2 to 4, so a location can be
written and read again within one beat or in the next beats before its write reaches a bank.
A read takes the latest earlier write of its own beat to that location; failing that, the
youngest matching write in flight or in the bank's queue, and it frees that queue entry,
because every stored byte is read exactly once. Otherwise it reads the bank. Bytes that pass
straight through and bytes served by forwarding travel on the 32-bit bypass lane, which is
delayed to edge 3 and is the crossbar's thirteenth source.

Settings
~~~~~~~~

After a write of ``PATH_CFG`` the top derives the path's walking constants in 11 cycles, so the
host must not set EN in the same transfer (a separate ring transfer always takes longer). Each
change of depth must be armed with a block K ahead of the path's input block counter, and
``RCFG_CFG`` must not be written while a change is armed or draining.

Output of the top's datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bytes of a beat that exist (data index 0 or more, not drained) are packed to the low lanes
before edge 0 and sent to the partition of the tag with ``dl_keep``. Gaps inside a beat occur
at a path's first departure and across a depth switch; the packing keeps their order. On the
``t_saturate`` mix with credits returned at once the datapath carried 0.93 beats per cycle.

Depth change
------------

One path at a time changes depth while the others run. The host writes ``RCFG_CFG`` (path,
new D, new DINV) and then ``RCFG_ARM`` with an input block number K of the path, chosen so that
KI is a multiple of N. The transmitter changes at the same data byte n = KI.

1. Until the path's input position reaches KI the path runs with the old depth.
2. From q = KI the path drains: bytes of blocks k >= K in the old numbering are fill and are
   neither stored nor sent, and old data bytes keep departing.
3. The last old data byte (n = KI-1) departs at q = KI + (D-1)I - D. At the next position the
   path restarts with the new D and DINV and empty delay lines, its position counter at 0 and
   its data index continuing from KI.

The transmitter model does the same on its side: it sends the old interleaver's positions up to
q = KI + (D-1)I - D with fill in place of blocks K and later, then starts a fresh interleaver with
the new depth on data bytes KI, KI+1, and so on. No data byte is lost or reordered, and the
line carries fill for about (D-1)I positions. The region holds old bytes until the restart and
new bytes after it, so the path never holds more than the larger of the two region sizes. The
region at ``PATH_BASE`` must be large enough for both depths; the host places paths so that a
growth has room. The reference model reports the peak occupancy of every change it runs.

A path can only grow into free space after its own region. The plan's two extents per path do
not solve this either once holes lie between live regions, and no compaction is built; this is
listed as open.

Decoder
-------

Partition datapath
~~~~~~~~~~~~~~~~~~

``dl_fifo`` takes beats from the top and ``byte_feed`` hands one byte per cycle to the syndrome
unit, which forms the R syndromes of each of the four local paths as bytes enter; ``byte_feed``
also counts each path's codeword bytes from N and R. The N-R data bytes go to ``cw_buf``; the
check bytes only feed the syndromes. When a codeword's last byte has entered, its syndromes
wait in a queue of four entries for the inversionless Berlekamp-Massey array (``ribm``), which
runs R iterations of ceil((R+9)/BM_PE) cycles each and produces Lambda and Omega. The array
keeps Lambda in its elements 8 to 16 for every R, so the true degree of Lambda is known even
when it exceeds t. It also counts Lambda's roots at the R check positions, so the readout never
spends a cycle on a check position. Each path keeps up to two decoded results. The readout takes
a path's data words once its codeword's result is loaded into ``rs_corrector``, whose Chien
search and Forney correction keep state for each path and correct one byte per cycle with a
latency of five cycles. ``cw_out`` packs each path's bytes into four-byte beats.

``cw_buf`` gives each local path a fixed region of 64 words (256 bytes) of the 256x32 two-port
SRAM. We did not build the plan's single buffer read in arrival order, because it can deadlock:
with path A at N = 255 and path B at N = 64, A's first word holds the head for about 1,000
cycles while B completes four codewords, B's result queue fills, B's next codeword cannot end,
and A's remaining bytes wait behind B's in the one input stream. A full fixed region always
holds one whole codeword (at most 60 words of data), which can always be decoded and read out,
so fixed regions cannot deadlock.

Buffer and rate
~~~~~~~~~~~~~~~

The partition takes one byte per cycle while its four paths share the input. Four aligned
paths at N = 255, R = 16 hold 4 x 239 = 956 data bytes (240 words with a partial last word each)
when their codewords complete together. The array serves them one after another, so the last
of the four results is ready about 4 x 17 = 68 cycles after the last byte; meanwhile each path
receives a quarter of the input, about 17 bytes, against 4 spare words and 3 bytes in its
packing register (about 76 cycles at a quarter rate). The measured peak is 245 of 256 words and
the workload keeps 1,000 bytes per kilocycle.

The fixed regions cost rate when one path has the input to itself: its next codeword arrives
at one byte per cycle while the previous one is decoded and read out, and the region's 17
spare bytes cover only part of the array's latency. The bring-up bench measured 956 bytes per
kilocycle for one path at N = 255, R = 16 and 985 for two paths at half rate. This is a miss
against the requirement that a partition sustains one byte per cycle, and it is listed as
open. A shared pool with a queue of words for each path would recover it.

Folding and the shortest full-rate codeword
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The array is busy R x ceil((R+9)/BM_PE) + 1 cycles per codeword. The four paths deliver a new
codeword each at least every N cycles between them, so the rate holds while
N >= R x ceil((R+9)/BM_PE) + 1, and never below R + 4.

======= =================== ==========================================
BM_PE   cycles per R = 16   shortest full-rate codeword at R = 16
======= =================== ==========================================
25      1 x 16 + 1 = 17     N = 20 (the floor R + 4)
13      2 x 16 + 1 = 33     N = 33
9       3 x 16 + 1 = 49     N = 49
======= =================== ==========================================

A smaller BM_PE also lengthens the wait for the fourth of four aligned results (about 4 x 49 =
196 cycles at BM_PE = 9), which the fixed regions cannot absorb at N = 255, R = 16. BM_PE is
therefore 25; the cell count at that size is recorded in ``runs/``.

Decoding rules
~~~~~~~~~~~~~~

If all syndromes are zero the codeword has no error. Otherwise, if the degree of Lambda is over
t, nothing is corrected and the codeword is uncorrectable. Otherwise the error positions are
the i in 0 to N-1 with Lambda(alpha^-i) = 0, and Forney gives their values; the data positions
among them (i >= R) are corrected. If the number of roots found differs from the degree of
Lambda, the codeword is uncorrectable, but the corrections found are still applied. The status
on the codeword's last beat gives the number of roots found ([3:0], 0 when the degree is over t)
and the uncorrectable flag ([7]). R = 0 passes the data with status 0.

Resets
------

============= ==================================================================== ===================
Reset         Effect                                                               Minimum length
============= ==================================================================== ===================
core_rst_n    every core-domain register: path contexts, queues, credits, buffers, four ``ring_clk``
              counters, settings in ``path_table`` and the partitions; the core    cycles (160 ns)
              end of every ring handshake (the ring end sees it through a
              synchronizer and drops a transfer in progress)
ring_rst_n    the ring side of every node: packet stages, mailboxes, read data;    four ``ring_clk``
              the core end of each handshake sees it through a synchronizer;       cycles (160 ns)
              core-domain settings are kept
dmt_rst_n     the two tone stages                                                  two ``dmt_clk``
                                                                                   cycles (29 ns)
============= ==================================================================== ===================

A reset asserts asynchronously only in its own domain and is released two edges of that
domain's clock after the pin rises. The core reset must be long enough for the ring side's
synchronizer to see it, hence four ring cycles. No port accepts a transfer while the logic
behind it is in reset.

Clocks and scan
---------------

Every functional clock passes one test mux in ``clk_rst``; in scan shift (``test_mode`` = 1)
``scan_clk`` drives all of them and the reset synchronizers are bypassed. The partitions get
``core_clk`` and ``ring_clk`` from these muxes. Clock gates are of the test-enable kind
(``sg13g2_slgcp_1``) behind a wrapper. ``ring_clk`` to ``core_clk`` transfers use a toggle
handshake through two-flop synchronizers.

Floorplan
---------

The top is a 2:1 rectangle of about 3,530 x 1,765 um. The partitions sit in a row along the north
half, about 815 x 920 um each at 50% utilization, with 40 um channels between parts 0 and 1 and
between parts 2 and 3 and a bus channel of about 150 um between parts 1 and 2. The banks
(784.48 x 191.34 um each) sit six on each side of the bus channel in two columns of three rows
along the south half; the top row faces north into the middle band and the two lower rows face
each other across a channel of 60 to 80 um that holds their command and read registers. The
middle band of about 150 um holds ``in_port`` at the west end, ``addr_gen`` and ``bank_sched`` at
the centre, ``xbar`` and ``out_merge`` along the partitions' south edges and the ``out_`` pins at
the east end. Each partition has its buffer SRAM (702.83 x 136.97 um) along its north edge with
the pins facing south and all ``dl_`` and ``cw_`` pins on its south edge.

The outlines follow from the first synthesis and are fixed at RTL freeze; the run records give
the figures.
