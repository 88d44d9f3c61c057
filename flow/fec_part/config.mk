# fec_part synthesis settings for ORFS

FEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = fec_part
export DESIGN_NICKNAME = fec_part
export PLATFORM = ihp-sg13g2

# Sources
PART_RTL ?= $(sort $(wildcard $(FEC_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(PART_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FEC_ROOT)/constraints/fec_part_func.sdc

# Codeword buffer
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CWBUF = RM_IHPSG13_2P_256x32_c2_bm_bist
export FLOW_SRAMS = $(CWBUF)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(CWBUF).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(CWBUF).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(CWBUF)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(CWBUF)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(CWBUF)_typ_1p20V_25C.lib

# Mapping
export SYNTH_SCRIPT = $(FEC_ROOT)/flow/synth.tcl
# ABC maps against the slow corner because that is where the datapath must close.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8470
export ABC_AREA = 1
# The design is flattened because mapping module by module left about a quarter more cells.
# The slash separator gives the instance names that a hierarchical netlist would.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
export SYNTH_CANONICALIZE_TCL = $(FEC_ROOT)/flow/fec_part/canonicalize.tcl

# Floorplan
export FLOW_NETLIST_NAME = results/ihp-sg13g2/fec_part/base/1_2_yosys.v
export PART_UTILIZATION = 50
# Route 1 on 2,327 sites (1,137 x 1,244 um) overflowed only in the vertical layers, along the
# horizontal cut through the middle of the block where the datapath runs up to the codeword
# buffer and back down to the south pins, while Metal5 carried 4% of its capacity. A wider and
# lower outline at the same utilization gives that cut more vertical tracks and shortens the
# vertical wires (part_route_2.rst).
export PART_SITES_X = 2900
# The outline was fixed at RTL freeze (1,412.16 x 1,001.70 um, 259 rows). Partition route 3 let the
# rows follow the new synthesis area and came out one row lower, which no longer fits the top.
export PART_ROWS = 259
export PART_SRAM_TOP_GAP = 0
export PART_SRAM_HALO = 10
export PART_PIN_LAYER_H = Metal3
export PART_PIN_LAYER_V = Metal4
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PART_TM1_WIDTH = 4.0
export PART_TM1_PITCH = 60.0
export PART_TM1_OFFSET = 20.0
export PART_SRAM_M5_WIDTH = 3.0
export PART_SRAM_M5_PITCH = 15.0
export PART_SRAM_M5_OFFSET = 5.0

# Clock tree
# Gates are split so that no copy serves over 64 registers or spans over 250 um, which keeps each
# gated branch to a root and a leaf level. The pin gets a buf_16 of its own, the trunk is buf_16
# every 350 um and the leaves buf_8, so that every register sits five or six stages from the pin.
# On placement estimates at the slow corner that gave a mean of 1.70 ns and 0.22 ns of skew,
# against 2.8 and 0.69 ns with buf_4 and buf_8 every 100 um and a deep tree under each gate
# (part_route_5.rst).
export CTS_ROOT_PIN = core_clk
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_LIST = sg13g2_buf_16
export CTS_LEAF_BUF = sg13g2_buf_8
export CTS_BUF_DISTANCE = 350
export CTS_GATE_SPLIT = 64 250
export CTS_EXTRA_ARGS = -macro_clustering_size 8 -macro_clustering_max_diameter 100
# The trees below the gates come out of the tree builder in buf_16 too (2,322 of them, 7% of the
# core), so each of those buffers is then brought down to the smallest size whose loads keep
# 0.20 ns of slew at the slow corner. On trial 6's placement that took the tree step from 75% to
# 69% utilization with the registers' arrivals unchanged within 0.03 ns at the median
# (part_trial_7.rst).
export CTS_GATED_DOWNSIZE = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 0.20

# Buffer SRAM clock
# The SRAM sits 1.2 ns ahead of the registers, 0.55 ns from the pin with the shallow tree, which
# a short chain of buf_16 from the pin's root buffer reaches across the 800 um to the SRAM.
export CTS_TAP_INST = core_clk_root_buffer
export CTS_SRAM_CHAIN_BUF = sg13g2_buf_16
export CTS_SRAM_MAX_STAGES = 6

# Ring tree, brought level with the core tree ahead of routing, since one scan_clk drives both in
# shift and capture (route 2 missed hold from ring to core registers by 1.56 ns without it)
export CTS_TREE_BALANCE = ring_clk:core_clk

# Routed ECO
# The full ECO routes the whole block again, which on trial 7's layout would take about as long
# as its first route (4 h 15 min), so the partition takes two incremental rounds instead
# (eco_round.tcl), which make again and route the nets that their repair made. On trial 7's
# routed layout the first round took sign-off's setup from -0.414 ns on 90 endpoints to -0.157 ns
# on 10 and its slew pins from 23 to 8, but left 14 pins over 300 fF that its repair had not
# read over the limit. The second round took setup to -0.021 ns on one endpoint and the
# capacitance misses to 8, five of them rebuffer cells (three its own, on scan links), and its
# legalizer moved one register 187 um (5 clock pins at 151.5 ps). A third round with the
# resizer stops on a crash inside it (part_trial_7.rst), and its new nets would cross the middle
# again, so the third round only resizes (eco_size.tcl): drivers to 97% of their Liberty
# capacitance and of max_transition, the worst path's cells a size up, and leaf clock drivers.
# Cells within 10 um of a resized one may move, and a changed net that the incremental global
# route sends round the block gets a guide over its pins' box (eco_round.tcl).
export ECO_FULL = 0
export ECO_ROUND = 3
ECO_ROUND_3_REPAIR = size
ECO_ROUND_3_UNLOCK_RADIUS = 10
ECO_ROUND_3_BOX_DETOURS = 1
export ECO_SIZE_CAP_SHARE = 0.97

# Global routing derating by layer (Metal2 and Metal4 run vertically)
# Every net between the south pins and the codeword buffer at the north edge crosses the block's
# middle, where vertical tracks run short. With full-width supply stacks, more derating on
# Metal2 ended with overflow (0.15 in trial 6, 0.3 in trial 9), and 0.05 left Metal2 at 72%,
# where the detailed router's first pass put 64,588 shorts among the cells' pin access (trial 9).
# The narrow stacks of grid.tcl free about 12% of Metal2 and Metal4, so Metal2 is derated by 0.15
# again and ends at 71% of the smaller figure with Metal4 at 60%, no overflow (trial 10).
export GRT_ADJUSTMENTS = Metal2 0.15 Metal3 0.25 Metal4 0.0 Metal5 0.1

# Placement
export PLACE_DENSITY = 0.60
export PLACE_PAD = 1
export SETUP_MARGIN = 0.05
# Repair ahead of routing keeps margins for the wires' extracted capacitance, which read 182
# capacitance misses and 1.1 ns of setup against the router's estimate on route 4.
export CTS_SETUP_MARGIN = 0.3
export CTS_CAP_MARGIN = 40
export GRT_SETUP_MARGIN = 0.3
export GRT_CAP_MARGIN = 40
# A placement buffer left a buf_1 on a 600 um net of 272 fF in the byte feed at global route, which
# the capacitance margin alone did not catch (-0.546 ns), so long nets are split as well.
export REPAIR_MAX_WIRE_LENGTH = 600
export SCAN_STRIP_HEIGHT = 20
export SCAN_CHAINS = 0 1 2 3

# Hand-off LEF
# The pin layers block to the edge with an opening at each pin, the pin widened by the layers'
# spacing of 0.21 um on each side, so that a top wire can land on the pin and on nothing else.
export ABSTRACT_ACCESS_LAYERS = Metal3 Metal4
export ABSTRACT_PIN_CLEARANCE = 0.21

# Checks on the placed partition
export CHECK_UTIL_MIN = 48
export CHECK_UTIL_MAX = 68
export CHECK_HALO = 9.5
export CHECK_MACRO_ORIENT = RM_IHPSG13_2P_256x32_c2_bm_bist R0
export CHECK_PIN_SIDES = dl_* S cw_* S ring_in_* W ring_out_* E core_clk S ring_clk S *rst_n S scan_* S test_mode S
