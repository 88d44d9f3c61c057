Design review
=============

The plan was reviewed once before design work, from the requirements and the plan alone, in
three passes that each looked for one kind of failure: ordinary operation, limits and mode
changes, and budgets. Each finding gives the failing case, its severity, the fix and
the test or run that covers it. Findings R10 to R14 come from a second reading of the plan and
the requirements, and R15 from the first full build's bench list. The "Status" column says what
the latest runs show; the run table in ``runs/`` gives the layout figures.

Findings R16 to R18 come from the review of a changed codeword buffer plan, in which the four
paths shared one pool of 128 two-word blocks with a linked list per path, a free map, one staging
word per path and an eight-word read queue (about 4,300 added cells). The plan was read against
the requirements and run through its own cycle count, which showed two legal mixes below one
byte per cycle at BM_PE = 25. The pool plan was therefore replaced before any of its RTL was
written. The partition keeps its fixed 64-word regions and adds a staging FIFO of five words per
path, words readable in the cycle of ``res_valid``, a region word freed at its read grant and
eight result slots shared by the paths (specification, "Buffer and rate").

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 22 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - I=3, D=2: the region is one location; three reads of it and one write in one beat; with reads merged the beat leaves two wrong bytes
     - high
     - ``addr_gen`` and ``bank_sched`` forward from earlier slots of the same beat and from writes in flight or queued; a forwarded read frees its queue entry
     - ``fec_top_tb +test=depth_changes`` (D = 2 to 5 at I = 3, 17, 255), byte for byte against the reference model; Murphi ``bank_pipe``
     - passes (fec_top_tb depths, whose last four paths also read bytes still in the write queues; Murphi bank_pipe at seven (I, D) pairs)
   * - R2
     - four paths at N=255, R=16 complete together and nothing leaves during the array's latency, so input stalls
     - high
     - syndromes on entry; only the N-R data bytes are buffered; check positions take no readout cycle
     - ``fec_part_tb +test=workload``, ``bench_bytes_per_kcycle`` >= 1000
     - passes: 1000 bytes per kcycle
   * - R3
     - N=35, R=2 on every partition: codeword-aligned beats give 36 beats per 35 cycles, so ``out_`` throttles
     - medium
     - beats packed across codeword boundaries, last marker per lane, status beside the beat; round-robin merge
     - ``fec_top_tb +test=saturate``: both rates against the reference model's prediction, and the merge order after a stall of ``out_ready``
     - passes: 3,685 bytes per kcycle in and 3,421 out against 3,679 and 3,426 predicted; the partitions reach 855 bytes per kcycle there, limited by the deinterleaver (0.93 beats a cycle)
   * - R4
     - 16 paths at I=254, D=25 use 48,576 bytes; a depth change needs a second region while the old one drains
     - high
     - the changed path drains its old depth and restarts in the same region, so it never holds more than max(old, new) bytes
     - ``fec_top_tb +test=full_reconfig`` (49,152 bytes in use); reference model peak occupancy
     - passes; model peak occupancy equals the larger region
   * - R5
     - I=3, D=2: bytes with j = I-1 and forwarded bytes have no path to the partitions
     - medium
     - 32-bit bypass lane delayed to edge 3 as the crossbar's thirteenth source
     - ``fec_top_tb +test=depth_changes``; bank-read latency script (not built yet)
     - passes; bank read 5 cycles in checks/bank_read_latency.sh
   * - R6
     - BM_PE=9 folds by 3, so R=16 holds the array 48 cycles while N=32 codewords arrive every 32 cycles
     - medium
     - the specification states the shortest full-rate codeword for the chosen BM_PE
     - ``fec_part_tb +test=rates`` (case ``p_short``)
     - passes at N = 32; shortest full-rate codeword N = 20 at BM_PE = 25
   * - R7
     - ``ring_rst_n`` alone clears the ring's request toggle while the core's seen flag stays set, so a false request writes the path table
     - medium
     - each reset asserts only in its own domain and reaches the far end through a synchronizer that blocks the strobe; a cut transfer is dropped and flagged
     - ``fec_top_tb +test=reset_ring``, ``+test=reset_core``, ``+test=reset_all``; partition runs alike
     - passes at both levels, each reset swept over every core cycle of a ring transfer
   * - R8
     - SRAM input hold of 1.06 ns against a command register's 0.3 ns clock-to-output; delay cells would exceed the hold-buffer budget
     - medium
     - all 16 SRAM clock pins scheduled at -1.2 ns, reason "SRAM input hold"
     - schedule report and fast-corner hold at the SRAM pins; hold-buffer area script
     - partition route 2: -1.512 ns at slow (chain capped at eight stages), -0.624 ns at fast; partition hold passes in func at every corner and hold buffers are 0.36%; top route 1: the 12 banks within 0.05 ns at slow, about -0.6 ns at fast (open, signoff/pending)
   * - R9
     - Metal1, Metal3, Metal5 and TopMetal2 run horizontally; TopMetal2 straps alone feed the middle band's rails from their ends
     - medium
     - vertical TopMetal1 straps over the top's cell areas, never over a partition
     - ``signoff run`` ir at the top; summed drop script
     - partition route 2: the ir and grid groups pass; the top is not routed, so neither its ir group nor the summed drop has run (open)
   * - R10
     - in-place triangular addressing changes a location's byte index in an order set by powers of D modulo I, so each path needs a stored start address per byte index (about 49 kbit), which the top does not have
     - high
     - rows of D bytes that pair branch j with branch I-2-j, each a rotating circular buffer, so every address is a counter sum and no table is needed
     - reference model layout check over all coprime (I, D) tested; ``+test=depth_changes``
     - open: (I-1)/2 bytes a path above the requirement (signoff/pending)
   * - R11
     - two extents per path cannot place every legal depth change once holes lie between live regions
     - high
     - not fixed: one region per path, sized by the host for the larger depth; no compaction
     - none yet
     - open (signoff/pending)
   * - R12
     - the codeword buffer's margin is 20 bytes, not 68, because Chien search takes 255 cycles per 239 bytes freed; with R=2 the peak is 1,018 bytes plus latency
     - high
     - Chien search steps only over data positions and the check positions' roots come from the array, so the readout frees one byte per cycle
     - ``fec_part_tb +test=workload`` and ``+test=rates``
     - passes: 1000 bytes per kcycle for four aligned paths at R = 16, 2 and 0 and for one path alone at R = 16, 2 and 0 (commit db1d043)
   * - R13
     - asynchronous reset of the far handshake end clears its two detector flops at different times and pulses the load strobe
     - medium
     - as R7: the far end sees the reset only through its own synchronizer, which blocks the strobe
     - ``+test=reset_ring``, ``+test=reset_core``; Murphi ``ring_handshake``
     - sweeps pass; the Murphi model passes and fails without either extra toggle flop (runs/ring_handshake_model.rst)
   * - R14
     - the depth change is not tied to the codeword at which the transmitter changes, and the plan does not say which byte moves where two blocks meet in one slot
     - medium
     - the change is armed for a numbered input block K and both sides follow one transition order (old depth drains with fill, new depth starts empty)
     - ``fec_top_tb +test=full_reconfig``; transmitter modelled from the byte positions, apart from the receiver
     - passes (fec_top_tb full_reconfig)
   * - R15
     - ``test_mode`` = 1, ``scan_en`` = 0: every top clock gate takes ``scan_en | test_mode`` as its test enable and stays open, so the gated registers of ``reconfig``, ``path_table``, ``addr_gen`` and ``bank_sched`` load on every edge, the first ring write is lost and capture never exercises the gates' enables
     - medium
     - the gates' test enable is ``scan_en`` alone
     - ``fec_top_tb +test=test_mode_traffic``
     - passes (in the bench list)
   * - R16
     - pool plan, four paths at N = 255, R = 4 or 6 with full beats: path 1 runs 4 bytes ahead and takes three beats in a row after each of its codeword ends; the other paths' open codewords hold the pool, path 1's second new word waits for the first block to come back, 993 to 999 bytes per kcycle
     - high
     - pool replaced: each path keeps its own 64-word region, so other paths' codewords never hold its space, and a five-word staging FIFO per path takes the new codeword's words until the first read grant
     - ``fec_part_tb +test=rates`` (cases ``p_burst_r4`` and ``p_burst_r6``)
     - passes: 1000 bytes per kcycle for both (commit db1d043); the regions are since replaced by the shared blocks ("Review of the shared block buffer"), on which both cases also run at 1000
   * - R17
     - pool plan, paths 1 to 3 at N = 255, R = 4 stop after 252 bytes each (189 words of open codewords) and path 0 at N = 255, R = 16 takes all the input: it needs 239 + L bytes against 64 free words, 973 bytes per kcycle; at BM_PE = 9 it needs 302 bytes, more than the 1,024-byte SRAM leaves
     - high
     - fixed regions with staging give path 0 its own 64 words plus 5 staged words and 3 packed bytes (279 bytes against 269 needed at BM_PE = 25); the specification states that no arrangement of the SRAM carries this mix at BM_PE 9 to 12 and that fixed regions miss it from BM_PE 24 down, so BM_PE stays 25
     - ``fec_part_tb +test=rates`` (cases ``p_parked_r16``, ``p_parked_r2``, ``p_one_r16``, ``p_one_r2``, ``p_one_r0``); runs/bm_pe_choice.rst
     - passes: 1000 bytes per kcycle at BM_PE = 25 (commit db1d043); with the shared blocks the specification counts the mix in blocks, and it keeps full rate down to BM_PE = 9 in the cycle count ("Below BM_PE = 25")
   * - R18
     - pool plan: per-path readable and block counts too narrow for one path holding the whole pool with ``cw_ready`` low; allocation order, the byte stage's word credit and the reuse cycle not written as rules; shared result slots without a structure; the latency table's scope not stated; no bench case for the buffer's edge states
     - medium
     - with fixed regions a path holds at most 69 words, so the 7-bit counts hold; the write-port order, the credit taken at the send and the rewrite through the write register are stated rules; slots are taken by find-first and ordered by a FIFO of slot numbers per path; L is given for an idle array with the fourth in-step result stated apart
     - ``fec_part_tb +test=edges``: the three 64-word and one 63-word open codewords (next 60 bytes in 60 cycles), ``cw_ready`` held low until the buffer stops (164 beats) and a path turned off there, a core reset with the buffer full and a beat in the first cycle after it, eight open results (37 beats), words in consecutive cycles under back-pressure and against a full staging FIFO (``p_consecutive``, 90 beats)
     - passes (commit db1d043)

Findings from the first full build
----------------------------------

make-signoff-1 built both levels to GDS from a clean checkout (runs/make_signoff_1.rst). Its
open sign-off groups, own checks, pictures and pending list gave the findings below, B1 to B7;
the closure runs that followed gave B8 to B12.
The two RTL changes of the same closure are R15 (clock gates' test enable) and R16 to R18 (the
codeword buffer) above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 22 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - B1
     - the top's tree is the tree builder alone on a 5.9 mm die: top registers at 4.6 to 6.2 ns against 3.0, banks -0.58 to -2.06 ns against -1.2, shift port skew 3.559 ns; the partition's own tree is 3.5 ns with 0.736 ns of skew
     - high
     - a clock budget in the specification (Clock budget); the top's trunk built by script with taps, bank taps and gate copies (Top clock trunk); the partition's tree rebuilt to its share of the budget
     - ``checks/clock_tree.tcl`` at both levels on sign-off's parasitics; top trunk 1 and top trial 15 at the tree stage
     - top, at global route (top trial 17, estimate): partition pins 1.83 to 1.85 ns against 1.00, registers 2.50 / 2.86 / 3.33 ns at p10 / p50 / p90 against 2.30 to 2.85, those behind two levels of gates latest; not yet detail-routed; partition, route 5e on extracted wires: flops 1.63 to 2.12 ns derated (about 2.02 nominal) against 1.80, skew 0.494 derated, SRAM -1.185 ns slow with input hold passing at both corners, clock pins 97.9 ps
   * - B2
     - the top was never repaired on real parasitics: 2,454 slew and 1,259 capacitance pins, setup -4.668 ns from long unbuffered nets, recovery -0.393 ns from the core reset
     - high
     - nets over 600 um buffered by length at placement and after the tree; repair after the tree in sign-off's functional view with the shift mode's hold apart; the core reset and scan enable on buffered H-trees
     - top trial 14 and 15 at the tree stage and global route
     - reset recovery passes (+1.26 ns); setup at global route -3.160 (trial 15), -3.366 (trial 16), -3.074 ns (trial 17, TNS -475 ns), led by paths from registers behind two levels of gates; not yet detail-routed
   * - B3
     - global routing leaves 530 tracks of Metal5 overflow over the west pair's lower banks, where the address generator's cluster fills the west half of the middle field
     - medium
     - a placement region, found by query, centres the address generator's cluster under the band between the bank groups; it is removed once global placement is done
     - top trial 14 placement picture and global route
     - overflow 530 to 2 (trial 15) and 0 (trials 16 and 17) at global route
   * - B4
     - the hand-off LEF pulls its Metal3 and Metal4 obstructions 1.5 um inside the outline while the partition has metal there: 8 LVS faults and one M4.b marker at the top
     - high
     - the LEF blocks to the outline with an opening only at each pin; a script holds a routed block's LEF against its GDS near the outline
     - ``flow/abstract_edge.py`` on the routed partition's GDS (runs/part_route_5.rst)
     - the old LEF left 54 pieces of the partition's metal open to the top on route 4's GDS, the new one none on route 4's and route 5e's; the top now routes on it without its own copy; top trial 23, detail-routed on it, has none of the edge faults in sign-off's lvs (11 of 12 items pass; the open one needs the partition's own run on the same GDS), and its drc after the size round is clean (make-signoff-1's M4.b marker gone)
   * - B5
     - 2,780 top nets over the antenna ratio, and the partition LEF carries no antenna areas
     - medium
     - antenna areas on the partition's pins; diodes or layer changes on the top's long nets before detailed routing
     - partition LEF; top antenna group
     - partition LEF done; the top's global-route round moves 1,384 nets to other layers and puts 596 diodes (trial 17); not yet detail-routed or checked
   * - B6
     - the partition's routed ECO routes the whole block again, which made its setup, capacitance and clock-slew misses
     - medium
     - margins before routing and a last ECO of sizing and local buffering with incremental routing
     - partition routes 5a to 5f (runs/part_route_5.rst), partition trial 7's ECO rounds (runs/part_trial_7.rst)
     - margins and net splitting took global route from -0.26 to +0.032 ns; the incremental round left its new nets unrouted (route 5e) and, routed, read -0.942 ns on its own buffers (route 5f); on partition trial 7 two incremental rounds (254950e, now the partition's flow) took sign-off's setup from -0.414 to -0.157 and -0.021 ns on one endpoint, with 8 slew, 8 capacitance and 5 clock pins left, several on the second round's own buffers and moves; a third round with the resizer crashes inside it, and the second round's new nets had been sent round the block by the incremental global route (rebuffer22313: 4.9 mm of wire for a 440 um link); a third round that only resizes (``flow/eco_size.tcl``, 0a3d6ae) and gives detoured changed nets a guide over their pins' box brought the partition to SIGNOFF PASS (setup +0.154 ns, part-trial-7-eco3, runs/part_trial_7.rst)
   * - B7
     - flat timing reports -1.787 ns on the scan input into each ring node's first chain flop in the functional mode
     - low
     - flat timing applies each level's own exceptions on the partition instances; the path stays timed on its crossing bound, which the budgeted tree is expected to meet
     - ``checks/flat_timing.tcl``
     - figures unchanged on make-signoff-1's layouts (-1.787 ns, the crossing bound counted from 5.5 ns of register arrival); pending a routed layout with the budgeted tree
   * - B8
     - the staged buffer's RTL on the partition's new tree fills 77% of the frozen outline after the tree, and global routing stops with 634 tracks of vertical overflow across the block's middle (partition trial 6)
     - high
     - the tree builder's buf_16 below the clock gates (2,322 cells, 7% of the core) downsized to the smallest buffer whose loads keep 0.20 ns of slew; global-route derating of the vertical layers lowered to 0.05 (Metal2) and none (Metal4)
     - partition trial 7 (runs/part_trial_7.rst)
     - 71% after the tree's repair, registers' arrivals unchanged within 0.03 ns at the median; global route with no overflow; detailed routing: see the trial's record
   * - B9
     - the top's worst global-route paths carry strings of 30 to 50 rebuffer cells that the setup repair built at placement and after the tree (6.3 ns on one path in top trial 17), and a few nets detour round banks and through congestion
     - high
     - chains of four or more rebuffer cells are taken out after each setup repair and the rest repaired without buffering; the worst tenth of the nets by slack keep off the congestion rounds' detours; each bank's port registers and tie cells go beside its pins after global placement
     - top trials 18 to 20 (runs/top_trial_16.rst)
     - global-route setup -3.074 to -2.340 ns (chains) and -1.805 ns (critical nets); not yet detail-routed
   * - B10
     - the tree builder copies a clock net's driver for each far group of its loads (gate cloning) and, with its nets given by name as the top gives them, builds no tree below the copies: in top trial 20 a copy of the dmt_clk mux drove 96 tone registers unbuffered (1.32 ns of slew, hold -1.008 ns from ``tone_in``), a ring_clk mux copy drove a partition's ring clock pin, and copies of four bank taps drove 19 registers each
     - high
     - clock gates, clock muxes and the drivers of the builder's nets are held FIRM while it runs, after each gate is moved to the mean of its loads as the builder would have moved it (``flow/cts.tcl``, 6b8b695)
     - top trials 21 and 22 (runs/top_trial_16.rst)
     - no copy left; latest register at the tree step 3.46 ns (3.76 in trial 20, 4.73 with the gates where the placer left them); global route -1.725 ns, TNS -620 ns, worst hold -0.531 ns (trial 20: -1.334, -731, -1.244 ns); detail-routed (trial 22) sign-off setup -2.915 ns; placed again on the ECO'd partition's views (trial 23) -1.099 ns, TNS -210 ns at global route
   * - B11
     - a routed ECO round's new nets take the tracks that the routed nets leave: on partition trial 7 the second round's setup repair moved three scan links across the block's middle onto new rebuffer cells, and the incremental global route sent them round the block (rebuffer22313: guides 1,283 um wide, 4,934 um of wire for a 440 um link, 920.7 fF on a buf_1, 6.936 ns of slew; rebuffer22310's 2,296 um wire gave the one setup miss); a third round with the resizer crashed inside repair_timing
     - medium
     - the last round only resizes, drivers to 97% of their Liberty limits and the worst path's cells a size up, so that it makes no net; a changed net whose guides reach more than twice as far as its pins gets one guide per layer over its pins' box; cells within 10 um of a resized one may move (``flow/eco_size.tcl``, ``flow/eco_round.tcl``, 0a3d6ae)
     - part-trial-7-eco3 (runs/part_trial_7.rst, runs/part_trial_7_eco3_signoff.txt)
     - the three links routed in 547, 483 and 409 um; the partition SIGNOFF PASS (setup +0.154 ns); the resizer's crash itself not explained
   * - B12
     - the routed ECO repairs in the flow's view, where scan_en is free and the scan data pins are timed: on top trial 23's routed layout that view read -8.3 ns on scan links against sign-off's -1.501 ns, so the top's earlier round (trial 22) worked on paths that sign-off never times
     - high
     - a round may repair in sign-off's functional view (ECO_ROUND_N_VIEW = signoff); the top takes one size round in that view with functional hold buffers and one antenna round (7596ff8, 1b7489b)
     - top-trial-23-eco1 (runs/top_trial_16.rst, runs/top_trial_23_eco_signoff.txt)
     - sign-off setup -1.501 to -0.920 ns, antenna nets 585 to 39; fast-corner hold -0.178 to -0.477 ns and the worst clock pin 1,879.7 ps on an unchanged clock leaf that the route session rerouted (open)
   * - B13
     - the timing-driven global placer keeps the buffers of its own design repair, so by the time the bank port cells are moved some bank pins reach their register only through them, and those registers stay where the placer left them: in top trial 23, 27 of bank 8's 91 port registers (row, read, write and data registers) sat 1.2 to 1.6 mm away in the middle field, and the bank's tap built leaves of six registers over up to 2 mm (up to 680 ps of clock slew at the typical corner, 30 of the 161 clock pins over 150 ps)
     - high
     - the buffers on each bank pin's net and on the nets behind them are taken off before the pin's registers and tie cells move beside the bank (``flow/fec_top/bank_ports.tcl``, e91161d); the placement repair buffers the moved nets anew
     - top trial 24 (runs/top_trial_16.rst)
     - 791 buffers taken off and 2,796 cells moved (2,465 in trial 23); routed with one size round (top-trial-24-eco1), sign-off reads 7 clock pins over 150 ps at the typical corner, worst 194.7 ps (162 and 677.5 ps at a bank port register in tt2), and no slew or capacitance pin (bank 6's 18 mask-input slew pins in tt2)
   * - B14
     - with one gate copy for each trunk leaf, a gate's registers spread over a leaf's area (up to 1.5 x 0.7 mm) and the tree below it runs long: in top trial 23 the skid gate's tree took 1.5 ns from its root to its registers (3.07 to 4.24 ns), so hold missed by 0.338 ns at the slow corner from registers on a shorter gated branch; the request gate's registers launched 1.76 ns after the bank scheduler's capture (the -0.920 ns setup path); context-gate leaf nets held five or six registers over 0.6 to 1.2 mm
     - high
     - the clock gates are split by cluster ahead of the trunk, as in the partition: at most 64 registers within 250 um of half-perimeter a copy, each copy at its group's centre on the same enable and test enable (CTS_GATE_SPLIT = 64 250, e91161d)
     - top trial 24 (runs/top_trial_16.rst)
     - 1,058 copies of 164 gates; at the tree step (placement estimate, slow corner) registers at p90 2.942 and latest 3.642 ns against 3.603 and 3.964 ns on the same kind of placement, clock pins over 150 ps (slow corner, estimate) 0 against 428 at the tree step; at global route p90 3.105 ns and latest 3.662 ns (3.498 and 4.726 in trial 23), worst hold -0.138 ns (-0.686); the gated copies still arrive 0.3 to 0.6 ns after the registers beside them, since the tree builder balances the copies as sinks of their tap; routed (top-trial-24-eco1) every hold check passes, dmt_clk port skew 0.130 ns passes, core_clk port skew 0.850 ns stays open on gated l_step port registers
   * - B15
     - the routed round's route session takes up unchanged nets: in top trial 23's size round a context-clock leaf of the address generator, outside the round's changed nets, came out of the incremental global route with new guides and no wire and was routed again in 3.9 mm against 1.8 mm (1.88 ns of clock slew, fast-corner hold -0.477 ns at its registers)
     - high
     - every net's guides are saved ahead of the route session's incremental global route and put back for each unchanged net whose guides it remade (ECO_ROUND_N_KEEP_GUIDES = 1, ``flow/eco_round.tcl``, e91161d; the top's round)
     - trial 23's size round routed again from the same repair (tt2, runs/top_trial_16.rst)
     - 61 unchanged nets put back on their guides (9 clock nets, the rerouted leaf among them), 75 unchanged nets had lost their wire and were routed again inside their old guides (tt2): every hold check of sign-off passes in both modes at every corner (functional -0.477 and shift -0.501 ns before), the worst clock pin 677.5 ps against 1,879.7 ps, setup -0.866 ns against -0.920 ns
   * - B16
     - the global route's congestion rounds send nets of the worst paths round the hot spots: in top trial 24 an or3_1 drove a net with pins 8 x 385 um apart through guides 655 x 424 um wide (270 fF, 1.70 ns of slew), and global-route setup read -1.794 ns (TNS -847 ns) against the tree step's -0.764 ns; the repair with buffers does not end at the top
     - medium
     - the global step resizes on the global route's parasitics, written to SPEF and read back at each corner, as the routed size round does, then legalizes and routes the changed nets again (GRT_SIZE = 1, ``flow/grt_size.tcl``, def5437)
     - top trial 24 (runs/top_trial_16.rst)
     - 68 cells resized; global-route setup -0.989 ns, TNS -538 ns (-1.794 ns and -847 ns as routed, -0.711 ns at the end of the sizing on the global route's SPEF); routed, the flow's extraction read -1.763 ns and the size round -1.057 ns, and sign-off -1.066 ns on 1,808 endpoints (tt2 -0.866 ns): the sizing at global route does not reach the routed detours, which stay open
   * - B17
     - the shift mode's hold repair delays functional paths: on a net that feeds a scan link and functional loads it puts its delay cell ahead of the first buffer on the way to the link. In top trial 24 the tree step's shift-mode repair put a 0.64 ns delay cell (dlygate4sd3_1) ahead of a placement repeater that drove one SCD pin (u_addr_gen/rq_row[4]) and two gates of the bank scheduler's request decode, and 404 of the 1,808 setup misses at sign-off ran through it; four more such cells sat on setup misses
     - medium
     - ``flow/scan_links.tcl``: ahead of the shift-mode hold repair each SCD pin that misses hold on a net with other loads gets a buffer of its own beside it, so that the repair delays the link alone (the tree step with SCAN_LINK_SPLIT = 1, the routed round's route session with ECO_ROUND_N_SCAN_LINKS = 1); a round with the setting first takes such delay cells off where they miss setup in its view (the top's third round)
     - top trial 24's third round, top trial 26's tree step (runs/top_trial_16.rst)
     - on top-trial-24-eco1's layout in sign-off's view (a session on its sign-off netlist and parasitics), taking the five cells off moved the worst path through the first from -1.066 to -0.447 ns and TNS from -630.4 to -619.7 ns; the worst setup stays at -1.066 ns on the address generator's own paths. Top trial 26 (trial 24's tree): 590 links missing hold in shift, 368 of them given a buffer of their own, 751 hold buffers against 821; global route -0.953 ns, TNS -337.8 ns against -0.989 and -538 ns. Routed, top trial 24's third round (six cells taken off, four links split) reads at sign-off setup -0.551 ns on 301 endpoints against -1.066 ns on 1,808 after its first round, every hold passing. The split below a shared repeater let the hold repair put its delay ahead of the repeater again (four cells, found by the fourth round), so a link is now fed from its first non-repeater driver's net (6aa2c54)
   * - B18
     - the routed round's full repair strings rebuffer cells in series: in top trial 24's fourth round it put 37 buf_1 rebuffer cells on one path from u_addr_gen/base[54] to w_context[66] (4.4 ns), and sign-off read -1.612 ns against the round's own estimate of -0.477 ns
     - medium
     - the full repair takes out every chain of four rebuffer cells or more and repairs the rest without buffering, as the repair after placement and after the tree does (``flow/eco_round.tcl`` with ``flow/setup_repair.tcl``, 0eb963f)
     - the next routed round with the full repair (round 2 of the top's flow)
     - not yet run

   * - B19
     - the top's address generator, path table and bank scheduler clock their stage registers through clock gates placed at the trunk's taps, so a gate's registers capture on a branch no later than its neighbours' while their inputs come through the longest logic of the level: on top-trial-24-eco3, 134 w_context registers missed setup at D by up to 0.551 ns with 4.444 ns or more on every path from their Q, and the path table's derived gates missed their enable check by up to 0.347 ns with over 5 ns after their registers; the size round had no cell left to size on these paths
     - medium
     - ``flow/clock_offsets.tcl`` (gate_offsets): a routed round clocks such a gate later with delay cells ahead of its clock pin, by the miss plus 0.10 ns, leaving 0.20 ns after its registers, at most 1.2 ns, worst gate first and in two passes; gates above port registers or registers at macro pins are left alone; each offset goes to the round's report (specification, "Clock offsets at clock gates and port registers"); the top's fourth round (ECO_ROUND_4_GATE_OFFSETS = 1)
     - top trial 27a and top trial 28 (runs/top_trial_16.rst)
     - on top-trial-24-eco3's layout the round's own view (sign-off's functional view, the flow's extraction) went from -0.551 ns, TNS -43.8 ns, to -0.512 ns, TNS -10.8 ns, after 152 gates took delay cells, and to +0.037 ns after the size repair (top trial 27a, not routed). Routed with the port registers aligned (top trial 28), sign-off reads setup -0.666 ns on 79 endpoints (22.3 ns in all) against -0.551 ns on 301 (43.8 ns) on eco3; the worst is a bank scheduler path that the round's view read as met. The round counted port registers with one timer path to each output and in the functional view only, so a gate above a scan chain's first register took 0.308 ns and the shift mode's port skew failed (1.392 ns against 1.2); port registers are now traced through the netlist in both modes (94893c8)
   * - B20
     - the port registers of core_clk sit outside sign-off's 0.5 ns band round their mean: the registers beside the clock port (out_merge's valid, in_port's ready) 0.6 to 0.8 ns before it, and the scan chain's last register (u_addr_gen/l_step[555], scan_out[18]) below two gated branches 0.848 ns after it (top-trial-24-eco3)
     - low
     - ``flow/clock_offsets.tcl`` (port_align): an early port register takes delay cells ahead of its own clock pin, within the slack after it; a late one below a gate gets a copy of that gate of its own, fed from the net above the gate's repeaters; the top's fourth round (ECO_ROUND_4_PORT_ALIGN = 1)
     - top trial 28 (runs/top_trial_16.rst)
     - in a session on top-trial-24-eco3's database (the flow's extraction), five early registers came to within 0.06 ns of the mean and l_step[555] from 0.828 to 0.193 ns after it (derated slow-corner arrivals). On top trial 28's routed layout sign-off's core_clk port skew passes at every corner (0.848 ns on eco3), and the buffer beside the ring node's ring_clk registers takes the worst clock pin under 150 ps

Review of the shared block buffer
---------------------------------

Runs of beats right after a codeword end missed one byte per cycle with the fixed regions (829
bytes per kilocycle with 16-beat runs at R = 2 on dfc8515). The shared block buffer that replaces
them is built in the partition's RTL. The four paths share a pool of 68 blocks of four words (the
64 blocks of the SRAM and four blocks of flops), each path links its blocks in write order, every
codeword starts in a new block, and decoded codewords are read whole, oldest result first (the
record of the shared block buffer plan, and the specification, "Shared blocks"). Unlike the pool
of R16 to R18 it keeps every bench mix and 459 further mixes at 1,000 bytes per kilocycle in its
cycle count (``model/shared_buffer.py``), which gives the fixed regions' measured rates when set
to them. The plan was read against the requirements alone and worked through by hand and by a
separate cycle count. None of the findings shows a deadlock or a rate below one byte per cycle
for a legal mix at the nominal decode latency. On the built RTL the partition bench passes (b84053f,
run s16b), and the ``bursts`` run measures 1,000 bytes per kilocycle for
``p_burst16_r2`` and ``p_burst8_r6``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 22 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - S1
     - a codeword cut when its path's codeword EN falls (N = 255, R = 0, EN falls after byte 102): the plan gives it no result, so its 7 blocks stay at the head of the path's list and the next codeword reads them, and its partial last word is never sent
     - high
     - ``byte_feed``'s close byte, which a fall of EN inside a codeword sends ahead of any other byte, ends the codeword and sends the partial word as its last word. ``end_ndata`` counts only the bytes sent, so ``ready_words`` equals the words sent, and the cut codeword gets an ordinary result and drains through the FIFO of decoded codewords. The result carries no cut mark, since the interface document leaves a cut codeword's bytes and status undefined (specification, "Shared blocks")
     - ``p_cut`` in the edges run (cuts in mid-block and at a block start). ``p_hold`` in the edges run turns path 1 off with 68 blocks counted, which cuts its codeword at a block start
     - closed (``p_cut`` and ``p_hold`` pass in the partition bench of b84053f)
   * - S2
     - a core reset in mid-traffic with 40 blocks counted, and a ring reset alone: the plan gives no reset state for the free mask, links, lists, decoded-codeword FIFO, current codeword, read credits and block count
     - medium
     - the specification gives the reset state ("Deadlock freedom"). A core reset sets the free mask to all 68 blocks and clears the block count, list flags, path lists, FIFO, current codeword, read credits, slot count and pipeline valid flags in one cycle. Links, flop blocks, FIFO entries and pipeline data are read only after they are written. A ring reset alone keeps the path settings and cuts no codeword, and the buffer needs no longer core reset because its flops reset asynchronously
     - edges run (a core reset with ``p_hold`` stopped at 68 blocks and a beat in the first cycle after it), ``reset_core``, ``reset_ring`` and both seeds of ``reset_all``
     - closed (all pass in the partition bench of b84053f)
   * - S3
     - four paths in step at N = 255, R = 14: each codeword holds 16 blocks as at R = 0 but frees its first block about 21 cycles later, so the least margin is about 13 extra cycles of decode latency, not the plan's 24
     - medium
     - margins computed over the bench mixes and the sweep at 68 blocks. The least is 13 cycles, for four paths in step at N = 255, R = 14, where 67 blocks give 996 bytes per kilocycle. N = 253, R = 12 gives 16 (and N = 254 with R = 13, which the settings do not allow, 15). The specification states the least margin and its mix ("Peak occupancy and the pool size"), and the pool keeps 68 blocks
     - ``make test-model`` (the margins of 13, 15 and 16 cycles pinned), and the cycle count's sweep of 459 mixes
     - closed
   * - S4
     - a word granted in cycle g: the text samples the SRAM read on the edge that ends g, the timing table in g+1; the write side has the same mismatch
     - low
     - every step is named by the edge that ends a given cycle, in one wording for text and table. Port B samples the read at the edge that ends g+1, and port A takes a write at the edge that ends t+2 (specification, "Shared blocks")
     - the partition bench of b84053f
     - closed
   * - S5
     - "open" means "not yet ended" in the deadlock argument and "holding a result slot" where results wait for slots, which makes one sentence contradict itself
     - low
     - "open" means not yet ended, and "holding a slot" takes the other meaning in the buffer's sections of the specification
     - none (text)
     - closed
   * - S6
     - the first grant of a codeword frees nothing unless the codeword has one word; its first block frees at the fourth grant
     - low
     - the specification frees the first block at the grant of its fourth word, three cycles after the first grant ("Decode latency")
     - none (text)
     - closed
   * - S7
     - the plan's flop table gives 424 added flops where the prototype's generic synthesis gives 459, and the new ``cw_buf`` cell count equals the two old modules' sum
     - low
     - the state table lists every flop, the write register (42) and the flop read register (32) among them, and adds up to the generic Yosys synthesis of the built RTL (``cw_buf`` 873 to 1,352 flops, ``byte_feed`` 307 to 287, 459 more). The plan had counted the unchanged read credits as new and left out 38 flops of the pipelines and the byte stage
     - ``make part-synth`` on the built RTL (partition trial 9)
     - closed: the flow's synthesis of b84053f gives 37,526 cells and 7,792 flip-flops, 459 more than the staged buffer's 7,333 (specification, "Cost")
