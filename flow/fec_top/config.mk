# fec_top synthesis settings for ORFS

FEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = fec_top
export DESIGN_NICKNAME = fec_top
export PLATFORM = ihp-sg13g2

# Sources
TOP_RTL ?= $(sort $(wildcard $(FEC_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FEC_ROOT)/constraints/fec_top_func.sdc

# Banks and the placed partition
# Synthesis keeps fec_part as a black box, so the top's netlist needs no partition views.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
FLOW_BUILD ?= $(FEC_ROOT)/build/flow
PART_DIR ?= $(FLOW_BUILD)/fec_part
export FLOW_SRAMS = $(BANK)
export FLOW_BLOCK_LEFS = $(PART_DIR)/fec_part.lef
export FLOW_BLOCK_LIBS = slow $(PART_DIR)/fec_part_slow.lib fast $(PART_DIR)/fec_part_fast.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef $(PART_DIR)/fec_part.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds $(wildcard $(PART_DIR)/6_final.gds)
# Until the partition has its own GDS, the top's stream keeps fec_part as an empty cell.
FLOW_GDS_EMPTY = $(if $(wildcard $(PART_DIR)/6_final.gds),,fec_part)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
export SYNTH_BLACKBOXES = fec_part

# Mapping
export SYNTH_SCRIPT = $(FEC_ROOT)/flow/synth.tcl
# The front end reads every RTL file, the partition's too, so its SRAM must be a known cell here.
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ABC_CLOCK_PERIOD_IN_PS = 8470
export ABC_AREA = 1
# The design is flattened because mapping module by module left about a quarter more cells.
# The slash separator gives the instance names that a hierarchical netlist would.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /

# Floorplan
export FLOW_NETLIST_NAME = fec_top_synth.v
export TOP_EDGE_MARGIN = 20.16
export TOP_PLAIN_CHANNEL = 40.32
export TOP_BUS_CHANNEL = 150.24
export TOP_BAND = 150.0
# The two banks of a column stand 190 um apart, so that each back-to-back pair has a routing
# channel through its middle (see the floorplan). That is what the 2:1 outline leaves once the band
# keeps its 150 um; the band comes out 175.6 um high.
export TOP_BANK_STACK_GAP = 190.0
export TOP_BANK_PAIR_GAP = 20.0
# With three equal fields the address generator's cluster straddled the west pair, and global
# routing left 149 tracks of overflow over it and 5,700 Metal5 shorts in detailed routing. With
# 600 um side fields the cluster stays in the middle field and 22 are left.
export TOP_SIDE_FIELD = 600.0
export TOP_HALO = 10
export TOP_PIN_LAYER_H = Metal3
export TOP_PIN_LAYER_V = Metal4
export MAX_ROUTING_LAYER = TopMetal1

# Clock tree
# The sinks spread over 4,400 um, and at the partition's 100 um between buffers the trunk took 16
# to 20 levels and 5.5 to 7.5 ns at the slow corner. At 300 um, with the wire model of Metal5 and
# the clock gates clustered by 150 um, it takes 8 to 11 levels.
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_BUF = sg13g2_buf_4
export CTS_BUF_DISTANCE = 300
export CTS_WIRE_LAYER = Metal4
export CTS_EXTRA_ARGS = -macro_clustering_size 8 -macro_clustering_max_diameter 150

# Trunk
# The core_clk trunk is built by script (see the clock budget in the specification): a branch to
# the four partition pins and an H-tree of four levels over the fields, whose 16 leaves tap the
# nearest registers and clock gates. On the tree step's Metal5 wire model the registers came out at
# a mean of 3.15, 2.84 and 2.98 ns with buf_16 stages at most 450, 900 and 2,000 um apart, and at
# 2.58 ns with inv_16 stages 900 um apart (top trunk 1). The logic taps are then delayed so that the
# registers sit at the middle of their window.
export CTS_TRUNK_TCL = $(FEC_ROOT)/flow/fec_top/trunk.tcl
export TOP_TRUNK_NET = core_clk_int
export TOP_TRUNK_BUFFER = sg13g2_inv_16
export TOP_TRUNK_STEP = 900
export TOP_TRUNK_LEVELS = 4
export TOP_TRUNK_BAND_OFFSET = 60
export CTS_OTHER_ROOTS = dmt_clk_int ring_clk_int
export CTS_FLOP_TARGET = 2.3
export CTS_TRUNK_DELAY_BUFFER = sg13g2_buf_4
export CTS_BLOCK_CLOCK_PIN = core_clk
export TOP_GATE_CLONE_MIN = 8
# Clock gates split by cluster ahead of the trunk, as in the partition: at most 64 registers
# within 250 um of half-perimeter a copy. With one copy a trunk leaf, a gate's registers spread
# over a leaf's area (up to 1.5 x 0.7 mm): in top trial 23 the skid gate's tree took 1.5 ns to
# its registers (3.07 to 4.24 ns), so hold missed by 0.338 ns at the slow corner from registers
# on a shorter gated branch, the request gate's registers launched 1.76 ns after the bank
# scheduler's capture (setup -0.920 ns), and the context gates' leaf nets held five or six
# registers over 0.6 to 1.2 mm (clock pins over 150 ps at the typical corner).
export CTS_GATE_SPLIT = 64 250
# The trees below the gates keep the builder's buf_16: brought down to the smallest buffer whose
# loads keep 0.20 ns of slew, as in the partition, they put the registers' mean arrival 0.27 ns
# later (3.05 ns against 2.78 ns in the tree step of top trial 18), since the top's gates carry
# deeper trees than the partition's.

# Early taps of the banks
# Each column's chain starts at the trunk buffer nearest to it that arrives 0.15 to 0.8 ns ahead
# of its target, and its offset is measured against the registers that drive and capture its
# banks.
export CTS_SRAM_TAP_SEARCH = 1
export CTS_SRAM_MAX_STAGES = 12
export CTS_SRAM_REFERENCE = ports

# Repair after the tree
# In the flow's own view scan enable is free and the scan data pins are timed, and on top route 4
# that view's repair chased scan-enable paths at -9.8 ns. The top repairs in sign-off's functional
# view instead and the shift mode's hold apart. Nets longer than 600 um are buffered by length
# at placement and after the tree.
export CTS_REPAIR_VIEW = signoff
export CTS_SHIFT_SDC = $(FEC_ROOT)/constraints/fec_top_shift.sdc
# The shift mode's hold repair had put a 0.64 ns delay cell ahead of a repeater that fed a scan
# link and two gates of the bank scheduler's request decode, on 404 of top trial 24's 1,808 setup
# misses; each scan link that misses hold now takes a buffer of its own first (scan_links.tcl).
export SCAN_LINK_SPLIT = 1
export MAX_WIRE_LENGTH = 600
# With the kit's 2.5 ns slew limit the placement repair built fanout trees of buf_1 and buf_2 on
# 0.3 pF, and with global-route parasitics the crossbar's select reached the dl_data registers 3.2 ns
# late (top trial 15), against -0.62 ns on the placement model. The repair aims at 0.75 ns instead,
# and the repair after the tree keeps 0.3 ns of setup margin for the routing. The same margin at
# placement, in the flow's view that times the scan paths, strung 50 rebuffer cells on one of the
# address generator's context paths (-3.37 ns at global route in top trial 16).
export FLOW_MAX_SLEW = 0.75
export CTS_SETUP_MARGIN = 0.3

# Pin access on the partitions
# The partition's LEF blocks Metal3 and Metal4 to its outline with an opening at each pin, so the
# top routes on it as it is. The routing copy that pulled the obstructions 1.5 um inside
# (pin_access.tcl) opened the margin over the partition's edge wiring again, and make-signoff-1's
# 8 lvs faults and its M4.b marker lay there.

# Global routing derating by layer
# On the floorplan with the banks on end, derating Metal2 by 0.65 and Metal3 by 0.5 (which
# shortens detailed routing on smaller blocks) left 771 of overflow after fifteen rounds, and
# these values 169 after twenty, over the back-to-back bank pair west of the bus channel.
export GRT_ADJUSTMENTS = Metal2 0.3 Metal3 0.25 Metal4 0.2 Metal5 0.15 TopMetal1 0.15
# The repair on global-route parasitics does not end on the top: repair_design global-routes the
# changed nets again after each repeater it adds (GlobalRouter::updateDirtyRoutes), and in top
# route 3 it was still on its first pass over 97,083 nets after 25 minutes. The top goes to
# detailed routing as the tree step left it, and its slew and timing misses are left to an ECO on
# the routed database.
export GRT_REPAIR = 0
# It is resized on the global route's parasitics instead, with no new net (flow/grt_size.tcl).
export GRT_SIZE = 1

# Placement
# The address generator's cluster (45,000 cells once each unnamed cell takes its neighbours'
# module) filled the west half of the middle field against the west bank pair, and global routing
# overflowed over that pair's lower banks (make-signoff-1). It gets a region centred on the die
# under the band, 770 um high and as wide as a density of 0.5 needs.
export PLACE_GUIDE_TCL = $(FEC_ROOT)/flow/fec_top/guide.tcl
export TOP_GUIDE_MODULE = u_addr_gen
export TOP_GUIDE_HEIGHT = 770
export TOP_GUIDE_DENSITY = 0.5
# After global placement, the registers and tie cells on each bank's pins go beside those pins
# (see bank_ports.tcl).
export PLACE_POST_GPL_TCL = $(FEC_ROOT)/flow/fec_top/bank_ports.tcl
# The H-trees of fanout_trees.tcl are for the core reset and nets of its size; in the present
# netlist two nets of 4,440 and 9,845 sinks take them. At a bar of 1,000 the present RTL's beat_tag[2], the path table's select with 1,044
# sinks, took one too, and its eight buf_16 stages and the leaves' buffers put 4.6 ns ahead of the
# address generator's logic: placement read -2.280 ns, TNS -229.9 ns. With the bar at 2,000 only
# the two trees remain and placement reads -0.294 ns, TNS -1.089 ns (top trial 32).
export PLACE_FANOUT_TCL = $(FEC_ROOT)/flow/fec_top/fanout_trees.tcl
export TOP_FANOUT_TREE_SINKS = 2000
export PLACE_DENSITY = 0.50
export PLACE_PAD = 1
export SETUP_MARGIN = 0.05
export SCAN_STRIP_HEIGHT = 40
export SCAN_CHAINS = 16 17 18 19

# Power grid
# TopMetal2 lines of 10 um at a 100 um pitch leave 40 um between VDD and VSS.
export TOP_TM2_WIDTH = 10.0
export TOP_TM2_PITCH = 100.0
export TOP_TM2_OFFSET = 30.0
export TOP_TM1_WIDTH = 4.0
export TOP_TM1_PITCH = 60.0
export TOP_TM1_OFFSET = 20.0
export TOP_BANK_TM1_WIDTH = 3.0
export TOP_BANK_TM1_PITCH = 15.0
export TOP_BANK_TM1_OFFSET = 4.0


# Checks on the placed top
# The pin windows are the middle band, the bus channel and the west field that the floorplan log reports.
export CHECK_UTIL_MIN = 40
export CHECK_UTIL_MAX = 95
export CHECK_HALO = 9.5
export CHECK_MACRO_ORIENT = fec_part R0 u_bank0/* R90 u_bank1/* R90 u_bank4/* R90 u_bank5/* R90 u_bank8/* R90 u_bank9/* R90 u_bank*/* R270
export CHECK_PIN_SIDES = in_* W:1600:1947 out_* E:1600:1947 tone_in* N:2885:3035 tone_out* S:2885:3035 core_clk S:2885:3035 ring_* S:250:660 *_clk S *_rst_n S scan_* S test_mode S

# Global and detailed routing
# A few hundred tracks of overflow are left to the detailed router.
export GRT_ALLOW_CONGESTION = 1
# Clock nets keep to Metal4 and above. On Metal2 and Metal3 a trunk segment has four times the
# resistance, and with global-route parasitics the trunk's taps came out 0.4 to 0.5 ns later than
# the tree step's wire model said, the registers at 3.1 to 4.4 ns (top trial 15). In top route 3,
# before the trunk, the same setting did not shorten the tree nets that detoured round the bank
# pairs (7.0 mm against 6.4).
export GRT_CLOCK_LAYERS = Metal4-TopMetal1
export GRT_CONGESTION_ITERATIONS = 30
# The worst tenth of the nets by slack keep off the congestion rounds' detours (see route.tcl).
export GRT_CRITICAL_NETS = 10
# One round of antenna repair at global route. With 530 tracks of overflow the incremental
# global route after the first round of diodes ran for over 20 minutes (top route 3). On trial 15's
# routes, with 2 tracks left, the round found 1,990 violations, changed layers on 1,722 nets with
# 2,000 jumpers, put diodes on the 314 left (372 diodes) and took 60 s in a session of its own.
export GRT_ANTENNA_ITERATIONS = 1
# The first round of diodes after detailed routing sent the router back to 87,650 violations,
# an hour's work like the route itself (top route 3), so the top takes none for now and its
# antenna misses are listed.
export DRT_ANTENNA_ROUNDS = 0
# The first ECO routes the whole level again, which at the top costs as much as its detailed
# route, so the top goes from detailed routing to one incremental round that only resizes
# (eco_size.tcl), in sign-off's functional view, with functional hold buffers, at most 200 setup
# moves and one antenna round. On top trial 23's routed layout it took sign-off's setup from
# -1.501 to -0.920 ns and the antenna nets from 585 to 39 (754 diodes), shift hold from -0.978
# to -0.501 ns, but fast-corner functional hold from -0.178 to -0.477 ns; its route session took
# 1 h 25 min at 8 threads (runs/top_trial_16.rst). That round ran before eco_size.tcl learnt the
# SRAM inputs' own slew limit.
export ECO_FULL = 0
export ECO_ROUND = 6
ECO_ROUND_1_REPAIR = size
ECO_ROUND_1_VIEW = signoff
ECO_ROUND_1_UNLOCK_RADIUS = 10
ECO_ROUND_1_BOX_DETOURS = 1
# The route session puts back every unchanged net's guides that the incremental global route
# remade (trial 23's rerouted context-clock leaf, see eco_round.tcl).
ECO_ROUND_1_KEEP_GUIDES = 1
export ECO_SIZE_HOLD = 1
export ECO_SIZE_SETUP_MOVES = 200
export ECO_ROUND_ANTENNA_ROUNDS = 1
# A second round repairs with the resizer (buffers, pin swaps and sizes) in sign-off's view, on
# the first round's routed layout: on top trial 24 the flow's extraction read -1.790 ns ahead of
# it and -0.586 ns at the end of its repair, with 103 buffers and 506 cells resized; its route
# session routed again with the unchanged nets on their guides and 48 detoured nets boxed, and left
# 5 antenna nets after its one antenna round (runs/top_trial_16.rst).
ECO_ROUND_2_REPAIR = full
ECO_ROUND_2_VIEW = signoff
ECO_ROUND_2_UNLOCK_RADIUS = 10
ECO_ROUND_2_BOX_DETOURS = 1
ECO_ROUND_2_KEEP_GUIDES = 1
# The third round only resizes, takes the shift mode's delay cells off the functional side of the
# scan links where they miss setup (five on top trial 24, one of them on 404 of its 1,808 setup
# misses), gives those links a buffer of their own before the shift-mode hold repair
# (scan_links.tcl), and takes up to three antenna rounds.
ECO_ROUND_3_REPAIR = size
ECO_ROUND_3_VIEW = signoff
ECO_ROUND_3_UNLOCK_RADIUS = 10
ECO_ROUND_3_BOX_DETOURS = 1
ECO_ROUND_3_KEEP_GUIDES = 1
ECO_ROUND_3_SCAN_LINKS = 1
ECO_ROUND_3_ANTENNA_ROUNDS = 3
# The fourth round clocks later the clock gates whose registers miss setup at their inputs with
# slack to spare after them (clock_offsets.tcl, design review B19), gives a buffer of its own to a
# clock leaf whose buf_16 stands far from its registers, then resizes as the third round does.
# On top-trial-24-eco3's layout 152 gates took delay cells, and the round's own view went from
# -0.551 ns (TNS -43.8 ns) to -0.512 ns (TNS -10.8 ns) after the offsets and +0.037 ns after the
# sizing (top-trial-27a, runs/top_trial_16.rst).
ECO_ROUND_4_REPAIR = size
ECO_ROUND_4_VIEW = signoff
ECO_ROUND_4_UNLOCK_RADIUS = 10
ECO_ROUND_4_BOX_DETOURS = 1
ECO_ROUND_4_KEEP_GUIDES = 1
ECO_ROUND_4_SCAN_LINKS = 1
ECO_ROUND_4_ANTENNA_ROUNDS = 3
ECO_ROUND_4_GATE_OFFSETS = 1
# It also brings the port registers toward their clock's mean arrival (the same script): on
# top-trial-24-eco3 core_clk's port registers missed sign-off's 0.5 ns by 0.848 ns.
ECO_ROUND_4_PORT_ALIGN = 1
# The fifth round resizes again on the fourth's routed layout, brings the chains' first registers
# toward the mean for the shift mode, and moves link buffers of earlier rounds off nets over the
# fanout limit and beside their delay cells (scan_links.tcl). Top trial 28 after the fourth round
# read at sign-off setup -0.666 ns on 79 endpoints, hold -0.008 / -0.028 ns (fast, functional /
# shift), scan_clk port skew 1.392 ns, a fanout of 9 and a delay cell on 395 fF.
ECO_ROUND_5_REPAIR = size
ECO_ROUND_5_VIEW = signoff
ECO_ROUND_5_UNLOCK_RADIUS = 10
ECO_ROUND_5_BOX_DETOURS = 1
ECO_ROUND_5_KEEP_GUIDES = 1
ECO_ROUND_5_SCAN_LINKS = 1
ECO_ROUND_5_ANTENNA_ROUNDS = 3
ECO_ROUND_5_PORT_ALIGN = 1
# The sixth round resizes once more and moves link buffers beside the registers that drive their
# nets, and gate copies' enables ahead of a buffer at the fanout limit (top trial 29 after the
# fifth round: setup -0.007 ns on one endpoint, every hold and clock item passing, two registers
# at 610 fF against 600 and nine gates on one buf_8).
ECO_ROUND_6_REPAIR = size
ECO_ROUND_6_VIEW = signoff
ECO_ROUND_6_UNLOCK_RADIUS = 10
ECO_ROUND_6_BOX_DETOURS = 1
ECO_ROUND_6_KEEP_GUIDES = 1
ECO_ROUND_6_SCAN_LINKS = 1
ECO_ROUND_6_SCAN_LINK_AT_DRIVER = 1
ECO_ROUND_6_ANTENNA_ROUNDS = 3
ECO_ROUND_6_PORT_ALIGN = 1
