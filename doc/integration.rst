Busselton-FEC integration
=========================

``fec_top`` is one hard block of the line card chip. It holds the deinterleaver, its twelve
512x64 banks and four placed copies of the hardened decoder partition ``fec_part``, and it is
handed over routed, with its own LEF and Liberty views. This page gives what the chip team needs
to place it, connect it and time it against the chip. The ports and their behaviour are defined
in the interface description (Busselton-FEC interface), and the clock budget is derived in the
specification, section "Clock budget".

The block is not signed off yet. Figures below name the run they come from. Most come from
make-signoff-1, the first full ``make signoff`` (runs/make_signoff_1.rst), and will change with
the closure runs that follow it.

Outline and pins
----------------

=========== ======================== ============= =====================================
Level       Outline (um)             Routing       Supply pins
=========== ======================== ============= =====================================
fec_top     5,920.32 x 2,959.74      Metal1 to     TopMetal2 lines
                                     TopMetal1
fec_part    1,412.16 x 1,001.70      Metal1 to     TopMetal1 straps (inside the top)
                                     Metal5
=========== ======================== ============= =====================================

The outlines are frozen (specification, section "RTL freeze"). The top routes its signals on
Metal1 to TopMetal1 and carries its supply on TopMetal2. Pins on the west and east edges are on
Metal3 and pins on the north and south edges on Metal4. The exact pin shapes are in the
hand-off LEF.

================================================= ========== ==========================================
Ports                                             Edge       Place
================================================= ========== ==========================================
``in_*``                                          west       middle band, under the partitions
``out_*``                                         east       middle band, under the partitions
``tone_in[95:0]``                                 north      over the bus channel between partitions
                                                             1 and 2, in bit order
``tone_out[95:0]``                                south      under the bus channel, in bit order
``core_clk``                                      south      in the bus channel, at its east side
``dmt_clk``, ``scan_clk``, ``core_rst_n``,        south      just west of the bus channel
``dmt_rst_n``, ``scan_en``, ``test_mode``,
``scan_in``, ``scan_out``
``ring_*``, ``ring_clk``, ``ring_rst_n``          south      west field
================================================= ========== ==========================================

The tone bus crosses the block because the encoder and the IFFT face each other across it. Its
north and south pins span the same x range, that of the 150 um bus channel, so the chip's tone
wiring can run straight through.

Clocks
------

============ ============ ========================================================================
Clock        Period       Use
============ ============ ========================================================================
core_clk     8.47 ns      datapath, banks and the partitions' decoders, with a scheduled offset at
                          each SRAM
dmt_clk      14.153 ns    the two tone-bus stages only, asynchronous to the others
ring_clk     40 ns        register ring, asynchronous
scan_clk     40 ns        scan shift; with ``test_mode`` = 1 it drives every tree
============ ============ ========================================================================

Every port budget counts from the mean clock arrival at the block's registers, not from the
clock port. For ``core_clk`` the chip's tree must therefore bring the port's edge ahead of the
chip's own flops by the block's insertion delay, so that the block's registers and the chip's
registers on the same interface are clocked together. The budget puts every unscheduled
``core_clk`` flop of the block 2.30 to 2.85 ns after the ``core_clk`` port (nominal, slow
corner). Today's layout is far from that:

========================================= ===================== ================= =================
Arrival from the ``core_clk`` port        Budget (slow)         Slow              Fast
========================================= ===================== ================= =================
Top's own flops                           2.30 to 2.85 ns       4.45 to 5.87 ns   1.85 to 2.59 ns
Partitions' ``core_clk`` pins             1.00 +-0.03 ns        2.30 to 3.64 ns   0.99 to 1.60 ns
Partitions' flops                         2.30 to 2.85 ns       up to 6.98 ns     up to 2.98 ns
========================================= ===================== ================= =================

These are nominal arrivals from ``checks/clock_tree.tcl`` on make-signoff-1's layouts with
sign-off's parasitics, and the release's run of that check gives the final figures. The clock
tree paths in the Liberty views are the timing model's and only an estimate. Written from
make-signoff-1's layouts, the top's slow view gives 2.35 to 2.94 ns where its flops see 4.45 to
5.87 ns, and the partition's 1.24 to 2.67 ns where its flops see 2.65 to 3.35 ns. ``dmt_clk`` and
``ring_clk`` carry only port paths of their own clock and crossings that keep a bound, so their
insertion matters only for the tone and ring port budgets.

Scheduled clock offsets
~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM clock pin runs 1.2 ns ahead of the registers that drive and capture that SRAM, to
protect the SRAM's input hold. The schedule is ``constraints/skew_schedule.csv``: the twelve
banks' ``A_CLK`` at the top and both ports of each partition's buffer SRAM. The offset is judged
at the slow corner, within 0.15 ns of plan, and at the fast corner only hold at the SRAM's
inputs is judged. The hand-off copy of the schedule, with the realized offset of every row at
the slow and the fast corner, is written by ``flow/schedule_report.tcl``. On make-signoff-1 the
partition's buffer SRAM realizes -1.23 and -1.14 ns at the slow corner, and the banks -0.47 to
-1.88 ns, nine of the twelve outside the tolerance. Bank 5's inputs miss hold by 0.480 ns at
the fast corner. The schedule lies inside the block, so the chip sees it only through the
block's port timing.

The top's fourth and fifth routed rounds add offsets of their own from slack
(``flow/clock_offsets.tcl``; specification, "Clock offsets at clock gates and port registers"):
delay cells ahead of clock gates whose registers miss setup at their inputs, and ahead of port
registers that sit before their clock's mean. They are named ``clock_offset_*`` in the netlist, and
the hand-off writes each one's delay at the slow and fast corner to ``clock_offsets.csv`` beside
the schedule. On top trial 28 there were 148 of them, 0.105 to 0.914 ns at the slow corner
(nominal, sign-off's parasitics). Since 94893c8 the rounds leave alone every gate above a register on a port
path in either mode, so that the port budgets keep their reference; trial 28 still had one chain's first
register below an offset gate.

Port budgets
------------

The functional SDC states these budgets. Every port has the driving cell ``sg13g2_buf_2`` and
a load of 10 fF. The clocks carry 0.25 ns of setup and 0.05 ns of hold uncertainty, and timing
is derated by 5% early and late.

================================= =========== ================================ ================================
Interface                         Clock       Inputs (max / min)               Outputs (max / min)
================================= =========== ================================ ================================
Input stream, west                core_clk    3.8 / 0.3 ns (``in_valid``,      3.8 / 0.0 ns (``in_ready``)
                                              ``in_data``, ``in_tag``)
Output stream, east               core_clk    3.4 / 0.3 ns (``out_ready``)     3.4 / 0.0 ns (``out_valid``,
                                                                               ``out_data``, ``out_tag``,
                                                                               ``out_last``, ``out_status``)
Tone bus, north to south          dmt_clk     7.1 / 0.0 ns                     7.1 / 0.0 ns
Register ring, south-west         ring_clk    16.0 / 0.0 ns                    16.0 / 0.0 ns
Scan ports, functional mode       core_clk    2.12 / 0.0 ns (``scan_en``,      2.12 / 0.0 ns (``scan_out``)
                                              ``scan_in``)
================================= =========== ================================ ================================

The raw resets keep only a bound of 8.47 ns to their synchronizers and no hold check. In the
shift mode every data input and output has 10.0 ns (max) and 0.0 ns (min) against ``scan_clk``.

Resets
------

============= ======================================== =========================================
Reset         Clears                                   Minimum assertion
============= ======================================== =========================================
core_rst_n    the ``core_clk`` domain, partitions too  four ``ring_clk`` cycles (160 ns)
ring_rst_n    the ring side of every ring node         four ``ring_clk`` cycles (160 ns)
dmt_rst_n     the two tone stages                      two ``dmt_clk`` cycles (29 ns)
============= ======================================== =========================================

Each reset asserts asynchronously in its own domain and is released two edges of that domain's
clock after the pin rises, so the clock must run at release. ``ring_clk`` must also run while
``core_rst_n`` is low, because the core reset is four ring cycles long so that the ring side's
synchronizer sees it. No order between the three resets is required: each may come alone, in
traffic, or together with the others, with the outcome that the interface description gives.
While ``core_rst_n`` is low and for three cycles after it rises, ``in_ready`` and ``out_valid``
are 0. With ``test_mode`` = 1 the reset synchronizers are bypassed.

Scan and test
-------------

The block has full scan with 20 chains. ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` are the
four chains of partition p, and ``scan_in[19:16]`` and ``scan_out[19:16]`` the top's own four.
``test_mode`` = 1 puts ``scan_clk`` on every clock tree and bypasses the reset synchronizers.
Shift holds ``scan_en`` and ``test_mode`` at 1 and every reset released. Lockup latches join the
clock domains within a chain.

=================== ============ =========================================
Chains              Scan flops   Run
=================== ============ =========================================
partition p, each   1,628 or     make-signoff-1, ``checks/scan_shift.sh``
of four chains      1,629
top, each of four   2,627 or     make-signoff-1, ``checks/scan_shift.sh``
chains              2,628
all 20 chains       36,563       make-signoff-1, ``checks/scan_shift.sh``
=================== ============ =========================================

Every scan flop's scan enable traces back to ``scan_en`` (``checks/scan_enable.py``). Clock
gates take ``scan_en`` alone as their test enable, so with ``test_mode`` = 1 and ``scan_en`` = 0
the gates follow their functional enables and capture exercises them.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal (1.08 V at the slow corner). Its
supply pins are horizontal TopMetal2 lines across the die. Vertical TopMetal1 straps take the
supply down to the top's rows and across the bank grids, and the partitions' TopMetal1 straps are
joined from the TopMetal2 lines. The chip's grid lands on the TopMetal2 lines. A chip TopMetal2
line that runs beside one of the block's lines for more than 50 um must stand 5 um away from it
where either is wider than 5 um (the kit's TM2.bR). Inside the block ``checks/tm2_spacing.py``
holds this rule, and it passed in make-signoff-1.

The specification's IR limit is 2.5% of the supply per rail for the whole drop, and the levels'
drops add. In make-signoff-1 the block uses 2.41 mV on ``VDD`` (0.20%, the top 2.02 mV and a
partition 0.39 mV) and 1.63 mV on ``VSS`` (``checks/ir_sum.py`` on sign-off's ir results), so the
chip's grid up to the TopMetal2 lines may drop the rest of the 30 mV, 27.6 mV on ``VDD`` and
28.4 mV on ``VSS``, as long as the block's share does not grow.

Views and corners
-----------------

``make handoff`` writes the views of both levels under ``build/handoff`` from the routed
databases, with a listing of every file, its size and its corner. On copies of make-signoff-1's
routed databases it took 7 minutes at two threads.

======================== ==============================================================
File (LEVEL fec_top,     Content
fec_part)
======================== ==============================================================
LEVEL.odb                routed database
LEVEL.gds                layout, the top's with the partitions and the SRAMs merged
LEVEL.lef                abstract: outline, pins, obstructions
LEVEL_slow.lib,          timing view of each corner, each written in an OpenROAD session
LEVEL_typ.lib,           of its own on that corner's parasitics
LEVEL_fast.lib
LEVEL.v                  netlist
LEVEL_slow.spef,         parasitics
LEVEL_typ.spef,
LEVEL_fast.spef
LEVEL_func.sdc,          constraints of each mode as the timer reads them on the routed
LEVEL_shift.sdc          level, with each port budget tied to its reference register
======================== ==============================================================

============ ============= ============ =======================================================
Corner       Supply        Temperature  Note
============ ============= ============ =======================================================
slow         1.08 V        125 C        setup and the clock budget; capacitance x 1.12
typ          1.20 V        25 C         clock-pin slew (150 ps); nominal extraction
fast         1.32 V        -40 C        hold; SRAM views at -55 C; capacitance x 0.88
============ ============= ============ =======================================================

The kit's extraction rules are nominal, so the slow and fast parasitics scale the nominal
capacitance as sign-off does. ``make signoff`` adds two reports to the folder: the skew schedule
with its realized offsets (``skew_schedule.csv``, from ``flow/schedule_report.tcl``) and the hold
buffers of each level by the stage that inserted them (``hold_buffers.rst``, from
``flow/hold_report.tcl``). Every SRAM has slow, typical and fast views, so no figure here
rests on a typical-only model. These figures rest on abstract models and are estimates:

* the Liberty views themselves, which are timing models of the routed levels, and the top's
  Liberty in particular, which times each partition through the partition's own Liberty view
* the top's own sign-off timing, which reads the partitions as their Liberty views. Only
  ``checks/flat_timing.tcl`` times the top with the partitions' netlists and parasitics
* a partition flop's clock arrival in the table above, which adds the partition's own tree,
  measured alone, to the top's arrival at the partition pin

Listed misses and known limits
------------------------------

``signoff/pending`` holds every open item with its figure and cause, and each is listed here.

================================== ===============================================================
Item                               Figure, run
================================== ===============================================================
Region size (design review R10)    the row layout takes D x ceil((I-1)/2) bytes a path, (I-1)/2
                                   more than the requirement's (I-1)(D-1)/2 for odd I, so 16 paths
                                   at I = 254, D = 25 need 50,608 bytes and do not fit
Region growth (design review R11)  a path grows only into free space right after its region, and
                                   nothing compacts regions, so some legal mixes cannot change
                                   depth in traffic
Partition burst rate               880 bytes per kilocycle against 1,000 in case ``p_stall`` of
                                   the partition bench, where paths 0 to 2 end N = 20, R = 16
                                   codewords together and one-byte beats of paths 0 and 3 (N = 6,
                                   R = 2) follow, so the four-entry syndrome queue fills. In the
                                   cycle count full rate there needs six queue entries
Partition run time                 the partition routes at its frozen outline with no violation,
                                   but its detailed route takes 4 h 15 min, and its part of
                                   ``make signoff`` (about 7 h) has not run end to end (partition
                                   trial 7)
Mutant survivors                   both bars pass at both levels (fec_part 30 of 30 and 17 of 20,
                                   fec_top 29 of 30 and 19 of 20), with three survivors in the
                                   partition and two in the top that no legal input shows at the
                                   ports
SRAM clock offsets                 buffer SRAM -1.193 and -1.221 ns (within plan), but its port
                                   registers spread 0.159 and 0.166 ns against 0.10 (partition
                                   trial 7 after three rounds). Banks -0.470 to -1.883 ns, 3 of 12
                                   within plan, and bank 5's inputs miss hold by 0.480 ns at the
                                   fast corner (make-signoff-1)
Global route, top                  530 tracks of overflow in make-signoff-1, none from top trial
                                   16 on
Clock tree, top                    top flops 4.448 to 5.870 ns against 2.30 to 2.85 ns and
                                   partition pins 2.295 to 3.635 ns against 1.00 +-0.03 ns
                                   (make-signoff-1). At global route, registers at 2.52, 2.74 and
                                   3.11 ns (p10, p50, p90), latest 3.66 ns, and partition pins at
                                   1.828 to 1.844 ns, estimates (top trial 24)
Clock tree, partition              flops 1.567 to 2.104 ns, skew 0.538 ns, against the budget's
                                   1.80 ns and 0.45 ns (partition trial 7 after three rounds)
Flat timing                        setup -4.668 ns and hold -3.211 ns overall. Boundary setup
                                   down to -1.787 ns on ``scan_in`` into each ring node's first
                                   chain flop, a ``core_clk`` to ``ring_clk`` link bounded at
                                   8.47 ns, and boundary hold -0.492 ns (make-signoff-1)
Routed ECO rounds                  the rounds of both levels ran stage by stage across flow
                                   versions, not in one ``make signoff``, and a third partition
                                   round with the full repair crashes inside the resizer
Shift hold, top                    -0.088 ns on 4 scan links at the fast corner (top trial 30)
Gate-level test mode runs, top     ``test_mode`` and ``test_mode_traffic`` fail on both netlists
                                   of top trial 30, which carry the synthesis of make-signoff-1,
                                   whose clock gates were open in test mode. A synthesis of the
                                   current RTL passes them
TopMetal1 spacing, top             one TM1.b marker, and two spacing violations in the routing
                                   check, between ``VDD`` and a scan link net at (2532.9, 1006.2)
                                   um (top trial 30)
Clock-gate offsets, top            the top closes setup only with 148 offsets at clock gates
                                   (0.105 to 0.914 ns, top trial 28) that are not in the planned
                                   schedule, so their registers count as unscheduled. The clock
                                   tree check has not run on top trial 30
================================== ===============================================================
