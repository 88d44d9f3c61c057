Busselton-FEC interface
=======================

This page gives every port of ``fec_top`` and ``fec_part`` and every register of the
register ring, with the outcome wherever two requests can meet on one address or resource.
Byte-level behaviour (deinterleaving, decoding, the depth change) is defined in the
specification, sections "Deinterleaver" and "Decoder".

Clocks and resets
-----------------

============== ===== ========== ==================================================================
Port           Dir   Clock      Description
============== ===== ========== ==================================================================
core_clk       in    --         118 MHz (8.47 ns), datapath and SRAMs
dmt_clk        in    --         70.656 MHz (14.153 ns), tone-bus stages only, asynchronous
ring_clk       in    --         25 MHz (40 ns), register ring, asynchronous
scan_clk       in    --         25 MHz (40 ns), scan shift; replaces the three clocks when
                                ``test_mode`` is 1
core_rst_n     in    async      active low; clears the core_clk domain
dmt_rst_n      in    async      active low; clears the tone pipeline
ring_rst_n     in    async      active low; clears the ring side of every ring node
============== ===== ========== ==================================================================

Each reset is asserted asynchronously in its own domain and released two edges of that domain's
clock after the pin rises. Minimum assertion lengths are given in the specification, section
"Resets". ``in_ready`` is 0 while ``core_rst_n`` is low and for three cycles after it rises, so
the first beat is taken at the fourth ``core_clk`` edge after the rise at the earliest. Over the
same time ``out_valid`` is 0 and no partition takes a ``dl_`` beat.

Input stream (west edge, core_clk)
----------------------------------

========== ===== ===== ==========================================================================
Port       Dir   Width Description
========== ===== ===== ==========================================================================
in_valid   in    1     beat offered
in_ready   out   1     beat taken in a cycle with ``in_valid`` and ``in_ready`` both 1
in_data    in    32    four consecutive line bytes of one path, the earliest in [7:0]
in_tag     in    4     latency path 0 to 15; paths 4p to 4p+3 are decoded by partition p
========== ===== ===== ==========================================================================

``PATH_CTRL.EN`` acts on a beat in the cycle in which ``in_ready`` takes it. A beat taken while
EN is 0 is dropped whatever EN is later, and a beat taken while EN is 1 is processed even if EN
falls before it moves on, unless its path's ``PATH_CFG`` or ``PATH_BASE`` is written first, in
which case it is dropped (a beat taken in the cycle of that write counts as taken before it). The
restart that a rise of EN starts begins with the path's first beat taken after the rise. ``in_ready`` is 0 in a
cycle in which any of these holds: core reset, the previous beat still has reads waiting on a
bank collision, a write queue that the beat needs is full, or the partition of the tag has no
credit left for the beat's output. ``in_ready`` may depend on ``in_tag`` (the credit check), so
a source must hold ``in_tag`` and ``in_data`` stable while ``in_valid`` is 1.

Output stream (east edge, core_clk)
-----------------------------------

========== ===== ===== ==========================================================================
Port       Dir   Width Description
========== ===== ===== ==========================================================================
out_valid  out   1     beat offered
out_ready  in    1     beat taken when both are 1
out_data   out   32    four corrected data bytes of one path, the earliest in [7:0]
out_tag    out   4     path of the beat
out_last   out   4     bit b set: byte b is the last data byte of a codeword
out_status out   8     valid when ``out_last`` is not 0: [3:0] errors located, [7] uncorrectable,
                       [6:4] zero
========== ===== ===== ==========================================================================

Beats are always full. A path's bytes are packed across codeword boundaries, so a beat can hold
the end of one codeword and the start of the next; at most one codeword ends in a beat because
N-R is at least 4. While ``out_ready`` is 0 the beat and its status are held. When all four
partitions offer a beat, ``out_merge`` takes them in turn, one partition per cycle, so the
output runs without bubbles. After a stall, the beats that ``out_merge`` holds when
``out_ready`` rises (at most two) leave first, and the turn goes on after the partition of the
last of them. For example, with only partition 2 offering while ``out_ready`` is 0 and then all
four, the port gives partitions 2, 2, 3, 0, 1, and so on after the release. Back-pressure
reaches the input through the partitions' credits only; a stalled output never drops a byte.

Tone bus (dmt_clk)
------------------

========== ===== ===== ==========================================================================
Port       Dir   Width Description
========== ===== ===== ==========================================================================
tone_in    in    96    north edge, bus channel
tone_out   out   96    south edge, bus channel; equals ``tone_in`` two ``dmt_clk`` cycles earlier,
                       and 0 from ``dmt_rst_n`` until two ``dmt_clk`` edges after its release
========== ===== ===== ==========================================================================

Register ring (south-west corner, ring_clk)
-------------------------------------------

================ ===== ===== =====================================================================
Port             Dir   Width Description
================ ===== ===== =====================================================================
ring_in_valid    in    1     packet present
ring_in_write    in    1     1 write, 0 read
ring_in_node     in    3     hop count to the target node: 0 the top, p+1 partition p
ring_in_addr     in    8     register address within the node
ring_in_data     in    32    write data; ignored for a read
ring_in_ack      in    1     passed on; the host sends 0
ring_out_*       out   same  the packet after all five nodes, six ``ring_clk`` cycles later
================ ===== ===== =====================================================================

Every node is one register stage. Every ``ring_out_*`` output is 0 while ``ring_rst_n`` is
asserted. Between packets ``ring_out_valid`` and ``ring_out_ack`` are 0 and the other fields
carry the idle inputs as the nodes pass them on (the node field decremented at each node), so
they have no meaning while ``ring_out_valid`` is 0. A node takes a valid packet whose node field is 0 and passes
every valid packet on with the node field decremented by one (modulo 8). The packet leaves
``ring_out`` with ``ring_out_ack`` = 1 if a node took it and its mailbox was idle; ``ring_out_ack``
= 0 means that no node took it (wrong node field) or that the addressed node was busy, and the
host sends it again.

A node with an idle mailbox that takes a packet starts one transfer to its core side. For a
write the packet leaves with its data unchanged. For a read the packet leaves with the data of
the previous accepted read of that node (0 after a ring reset), so a host reads a register by
sending the read twice and taking the second answer. A transfer takes at most 8 ``ring_clk``
cycles; the node is busy until it ends. A read of address 0xFF is answered at once from the
ring side with ``NODE_STAT``, starts no transfer and leaves the read data that the next read
returns unchanged. A write to 0xFF is acknowledged and ignored.

Reset of a ring node
~~~~~~~~~~~~~~~~~~~~

``ring_rst_n`` clears the ring side of every node at once and reaches the core side of each
handshake through a two-flop synchronizer in ``core_clk``; ``core_rst_n`` does the mirror. A
reset of either side during a transfer drops the transfer: a write is either applied whole or
not at all, a read returns the old read data, and ``NODE_STAT.DROPPED`` is set. Because a ring
reset also clears the ring side's record of the transfer, ``DROPPED`` leaves every ring reset
set to 1, and the first read of ``NODE_STAT`` after a ring reset returns 1. A settings register
that a dropped write did not reach keeps its value, because ``ring_rst_n`` does not clear
core-domain settings. For up to three ring cycles after ``core_rst_n`` falls a node can still
take a packet (ack 1); that transfer is then dropped with ``DROPPED`` set. A node takes nothing
from ``ring_in`` while ``ring_rst_n`` is low, and a transfer in flight at a ring reset reaches the
core with the address and data it was taken with, or not at all.

Scan and test
-------------

========== ===== ===== ==========================================================================
Port       Dir   Width Description
========== ===== ===== ==========================================================================
scan_en    in    1     shift enable; also holds every clock gate open (``test_mode`` does not)
test_mode  in    1     selects ``scan_clk`` for every functional clock and bypasses the reset
                       synchronizers
scan_in    in    20    chain inputs; [4p+3:4p] feed partition p, [19:16] the top's own chains
scan_out   out   20    chain outputs, split as ``scan_in``; 0 until the chains are stitched
========== ===== ===== ==========================================================================

Partition ports
---------------

``fec_part`` is placed four times. Its ports face south for the data streams and west and east
for the ring.

============== ===== ===== ==========================================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================================
core_clk       in    1     the top's muxed core clock
ring_clk       in    1     the top's muxed ring clock
core_rst_n     in    1     raw core reset; synchronized inside the partition
ring_rst_n     in    1     raw ring reset; synchronized inside the partition
dl_valid       in    1     beat for this partition
dl_data        in    32    byte b in [8b+7:8b], byte 0 the earliest
dl_keep        in    4     bytes present: 0001, 0011, 0111 or 1111
dl_path        in    2     local path (``in_tag[1:0]``)
dl_credit      out   1     one-cycle pulse when a beat leaves ``dl_fifo``
cw_valid       out   1     corrected beat offered
cw_ready       in    1     beat taken when both are 1
cw_data        out   32    four data bytes of one local path
cw_path        out   2     local path
cw_last        out   4     as ``out_last``
cw_status      out   8     as ``out_status``
ring_in_*      in          as the top's ring input, from the previous node
ring_out_*     out         to the next node
scan_en        in    1
test_mode      in    1
scan_in        in    4
scan_out       out   4     0 until the chains are stitched
============== ===== ===== ==========================================================================

``dl_`` has no ready. The top keeps a credit counter for each partition, 16 after core reset,
takes one for each beat it sends and gets one back for each ``dl_credit`` pulse; it sends no
beat without a credit. The partition's ``dl_fifo`` holds 16 beats, so a beat sent with a credit
is never lost. A beat in which no byte exists is not sent.

Top registers (node 0)
----------------------

Path p (0 to 15) has its registers at 8p + k.

======= ============ ====== ========== =================================================================
k       Name         Access Reset      Fields
======= ============ ====== ========== =================================================================
0       PATH_CFG     RW     0x00000101 [7:0] I (1 to 255), [16:8] D (1 to 511), [31:24] DINV, the
                                       inverse of D modulo I (0 to I-1)
1       PATH_BASE    RW     0x00000000 [15:0] first byte address of the path's region (0 to 49,151)
2       PATH_CTRL    RW     0x00000000 [0] EN; a rise of EN restarts the path with empty delay lines,
                                       and a fall of EN cancels a depth change armed or draining for the
                                       path
3       PATH_STAT    R      0x00000000 [15:0] input block counter, from 0 again at the path's first beat
                                       after EN rises, [16] reconfiguration armed for this path from the
                                       arm until the drain starts, [17] draining from then until the
                                       restart
======= ============ ====== ========== =================================================================

======= ============ ====== ========== =================================================================
Address Name         Access Reset      Fields
======= ============ ====== ========== =================================================================
0x80    RCFG_CFG     RW     0x00000100 [3:0] path, [16:8] new D, [31:24] new DINV (as in ``PATH_CFG``)
0x81    RCFG_ARM     RW     0x00000000 write: [15:0] block number K, arms the change with the path's I
                                       and D at the arm; read: [15:0] K,
                                       [16] armed from the arm until the restart
0xFF    NODE_STAT    R      0x00000001 [0] DROPPED, cleared by the read
======= ============ ====== ========== =================================================================

Reset values are taken on ``core_rst_n``, except that of ``NODE_STAT``, which is taken on
``ring_rst_n``. The region of path p is ``D x ceil((I-1)/2)`` bytes from ``PATH_BASE`` (none when
D = 1). The host must keep the regions of enabled paths apart and below 49,152. ``PATH_CFG`` and
``PATH_BASE`` must not be written while the path's EN is 1. A ``PATH_BASE`` write takes effect at
once and leaves that path's data undefined, and, if it moves the region onto another path's,
that path's data too. A ``PATH_CFG`` write takes effect at once and leaves undefined that path's
data and every byte that the other paths hold while it stays enabled. A depth change during
traffic goes through ``RCFG_CFG`` and ``RCFG_ARM``, and it writes its new D and DINV into
``PATH_CFG`` at the restart.

Partition registers (node p+1)
------------------------------

Local path q (0 to 3) has its registers at 8q + k.

======= ============ ====== ========== =================================================================
k       Name         Access Reset      Fields
======= ============ ====== ========== =================================================================
0       CW_CFG       RW     0x00000000 [7:0] N (R+4 to 255), [12:8] R (0, 2, ..., 16), [16] EN
1       CW_COUNT     R      0x00000000 codewords that ended, R = 0 included, 16 bits, saturating
2       ERR_COUNT    R      0x00000000 errors located (sum of ``cw_status[3:0]``), 16 bits, saturating
3       FAIL_COUNT   R      0x00000000 uncorrectable codewords, 16 bits, saturating
======= ============ ====== ========== =================================================================

``NODE_STAT`` is at 0xFF as at the top. The counters clear on core reset and when EN rises.
A codeword counts when its last byte leaves the corrector, so codewords of the stream before a
rise of EN that leave after the rise, the cut one among them, count after the clear.
While EN is 1, ``CW_CFG`` may only be written to clear EN, with N and R unchanged. When EN falls
inside a codeword, that codeword ends there, and its data bytes so far leave as one codeword
whose bytes and status are undefined. A path's output stays one packed byte stream across
changes of EN. For example, with N = 68 and R = 12, if EN falls after 47 bytes of the fourth
codeword, the first beat after the next rise holds the cut codeword's last three bytes
(``out_last`` bit 2) and then the new stream's first byte. Bytes for a path whose EN is 0 are
dropped, and their beats still return credits.

Where requests meet
-------------------

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
Two reads of one beat in one 64-bit word         merged into one access, no stall
Reads of one beat in different words of one bank one read cycle for each word in the bank with the most words
Read and write of one location in one byte slot  the read returns the old byte, then the write lands
Read of a location written earlier in the beat   the byte comes from that write (forwarding), not from the bank
  or in a beat still in flight
Read of a location whose write is queued         the byte comes from the youngest matching queue entry, which
                                                 the read frees
Write queue of a bank full                       the beat waits until an entry drains in a cycle without a read
                                                 on that bank, and its writes enter in the next cycle
No credit for the tag's partition                ``in_ready`` 0; the beat is taken once a credit returns
``out_ready`` 0                                  beat and status held; the partitions fill their buffers and stop
                                                 returning credits; nothing is dropped
Ring write during traffic                        applied in one core cycle at the end of the transfer; see the
                                                 register rules above for what may be written
Depth change during traffic                      armed for input block K of the path; the path drains and restarts
                                                 as the specification, section "Depth change", defines; other
                                                 paths are not touched
Second ``RCFG_ARM`` while one change is armed    ignored; ``RCFG_ARM`` reads back the armed K
``PATH_CTRL.EN`` of the changing path falls      the change is cancelled: ``RCFG_ARM[16]`` and ``PATH_STAT[17:16]``
while its change is armed or draining            read 0, ``RCFG_CFG`` keeps its value, and the next rise of EN
                                                 restarts the path at the depth that ``PATH_CFG`` holds
``RCFG_ARM`` with no ``RCFG_CFG`` write since    ignored, so an arm that a core reset cut cannot act on cleared
the last core reset                              settings
Ring packet to a busy node                       passed on with ack 0; the host retries
Reset during a ring transfer                     transfer dropped whole, ``DROPPED`` set
Reset of the core domain during traffic          every path, buffer and counter of the core domain is cleared;
                                                 the ring-domain read data and settings in the ring side are kept
================================================ ==================================================================
