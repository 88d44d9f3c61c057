# Stages after placement for one level: make -f flow/route.mk LEVEL=fec_part final

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/$(LEVEL)/config.mk

export FEC_ROOT := $(abspath $(FLOW_DIR)/..)
export FLOW_LEVEL := $(LEVEL)
export FLOW_THREADS ?= 4
export FLOW_BUILD ?= $(FEC_ROOT)/build/flow
export FLOW_PLACED ?= $(FLOW_BUILD)/$(LEVEL)/5_place.odb
export FLOW_OUT ?= $(FLOW_BUILD)/$(LEVEL)
export FLOW_SDC ?= $(FEC_ROOT)/constraints/$(LEVEL)_func.sdc
export FLOW_BLOCK_LEFS ?=
export FLOW_BLOCK_LIBS ?=
export HOLD_MARGIN ?= 0.05

OPENROAD = openroad -no_splash -threads $(FLOW_THREADS) -exit
SHARED = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/rc_corners.tcl $(FLOW_DIR)/setup_repair.tcl $(FLOW_DIR)/scan_timing.tcl $(FLOW_DIR)/pre_route_repair.tcl $(FLOW_DIR)/supply_connect.tcl $(FLOW_DIR)/$(LEVEL)/config.mk $(FLOW_SDC)

.PHONY: tree cts global_route detail_route eco eco_round eco_round_2 eco_round_3 final gds
tree: $(FLOW_OUT)/4_1_tree.odb
cts: $(FLOW_OUT)/4_cts.odb
global_route: $(FLOW_OUT)/5_1_grt.odb
detail_route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
eco_round: $(FLOW_OUT)/5_4_eco.odb
eco_round_2: $(FLOW_OUT)/5_5_eco.odb
eco_round_3: $(FLOW_OUT)/5_6_eco.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/4_1_tree.odb: $(FLOW_PLACED) $(FLOW_DIR)/cts.tcl $(CTS_TRUNK_TCL) $(CTS_TRUNK_TCL:trunk.tcl=htree.tcl) $(SHARED)
	FLOW_INPUT=$< FLOW_STEP=tree $(OPENROAD) $(FLOW_DIR)/cts.tcl > $(FLOW_OUT)/4_1_tree.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/4_1_tree.log; exit 1; }

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/4_1_tree.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_links.tcl $(SHARED)
	FLOW_INPUT=$< FLOW_STEP=repair $(OPENROAD) $(FLOW_DIR)/cts.tcl > $(FLOW_OUT)/4_cts.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/4_cts.log; exit 1; }
	$(if $(CTS_SHIFT_SDC),FLOW_INPUT=$@ FLOW_STEP=shift_hold FLOW_SDC=$(CTS_SHIFT_SDC) $(OPENROAD) $(FLOW_DIR)/cts.tcl \
	    > $(FLOW_OUT)/4_cts_shift.log 2>&1 || { tail -20 $(FLOW_OUT)/4_cts_shift.log; exit 1; })

GRT_INPUT ?= $(FLOW_OUT)/4_cts.odb
$(FLOW_OUT)/5_1_grt.odb: $(GRT_INPUT) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/grt_size.tcl $(FLOW_DIR)/eco_size.tcl $(SHARED)
	FLOW_INPUT=$< FLOW_STEP=global $(OPENROAD) $(FLOW_DIR)/route.tcl > $(FLOW_OUT)/5_1_grt.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/5_1_grt.log; exit 1; }

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/5_1_grt.odb $(FLOW_DIR)/route.tcl $(SHARED)
	FLOW_INPUT=$< FLOW_STEP=detail $(OPENROAD) $(FLOW_DIR)/route.tcl > $(FLOW_OUT)/5_2_route.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/5_2_route.log; exit 1; }

# Timing ECO on the routed database, with extracted parasitics at sign-off's RC corners
# It routes the whole level again, so a level can leave it out (ECO_FULL = 0) and go on with the
# routed database as it is.
ECO_FULL ?= 1
ifeq ($(ECO_FULL),0)
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/5_2_route.odb
	cp $< $@
else
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/5_2_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/balance.tcl $(FLOW_DIR)/spef_scale.py $(SHARED)
	FLOW_INPUT=$< $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(FLOW_OUT)/5_3_eco.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/5_3_eco.log; exit 1; }
endif

# Second round on the routed database, which moves only new and resized cells and routes only the
# nets that changed. Extraction has a session of its own, because extract_parasitics drops the
# router's min-area patches from the database and the router then finds a million violations.
# The repair session works in the main mode, and the route session first repairs hold in the
# shift mode, where one scan_clk drives every tree. ECO_ROUND_SETUP_MARGIN and
# ECO_ROUND_MAX_PASSES bound its setup repair and ECO_ROUND_DRT_END_ITER its detailed routing.
# It is off by default (ECO_ROUND = 0). Route 2's round took the guides off unchanged nets and
# left opens and shorts; route 5e's kept them but left its 46 new nets without a route, which the
# round now makes again inside its incremental global route (route 5f, partition trial 7).
ECO_ROUND ?= 0
# Settings of round N (1 to 6): ECO_ROUND_N_REPAIR (full or size), ECO_ROUND_N_UNLOCK_RADIUS,
# ECO_ROUND_N_BOX_DETOURS, ECO_ROUND_N_VIEW, ECO_ROUND_N_KEEP_GUIDES, ECO_ROUND_N_ANTENNA_ROUNDS
# (ECO_ROUND_ANTENNA_ROUNDS for rounds that set none; eco_round.tcl) and ECO_ROUND_N_SCAN_LINKS
# (scan_links.tcl; ECO_ROUND_N_SCAN_LINK_AT_DRIVER puts new link buffers beside their driver),
# ECO_ROUND_N_GATE_OFFSETS and ECO_ROUND_N_PORT_ALIGN (clock_offsets.tcl)
eco_round_env = ECO_ROUND_REPAIR=$(ECO_ROUND_$(1)_REPAIR) ECO_ROUND_UNLOCK_RADIUS=$(ECO_ROUND_$(1)_UNLOCK_RADIUS) \
    ECO_ROUND_BOX_DETOURS=$(ECO_ROUND_$(1)_BOX_DETOURS) ECO_ROUND_VIEW=$(ECO_ROUND_$(1)_VIEW) \
    ECO_ROUND_KEEP_GUIDES=$(ECO_ROUND_$(1)_KEEP_GUIDES) ECO_ROUND_SCAN_LINKS=$(ECO_ROUND_$(1)_SCAN_LINKS) \
    ECO_ROUND_GATE_OFFSETS=$(ECO_ROUND_$(1)_GATE_OFFSETS) ECO_ROUND_PORT_ALIGN=$(ECO_ROUND_$(1)_PORT_ALIGN) \
    SCAN_LINK_AT_DRIVER=$(ECO_ROUND_$(1)_SCAN_LINK_AT_DRIVER) \
    $(if $(ECO_ROUND_$(1)_ANTENNA_ROUNDS),ECO_ROUND_ANTENNA_ROUNDS=$(ECO_ROUND_$(1)_ANTENNA_ROUNDS))
ECO_SHIFT_SDC ?= $(wildcard $(FEC_ROOT)/constraints/$(LEVEL)_shift.sdc)
export ECO_CLOCK_SLEW ?= 0.18
export ECO_ROUND_SETUP_MARGIN ?= 0.15
$(FLOW_OUT)/5_4_eco.odb: $(FLOW_OUT)/5_3_eco.odb $(FLOW_DIR)/eco_round.tcl $(FLOW_DIR)/eco_size.tcl $(FLOW_DIR)/scan_links.tcl $(FLOW_DIR)/clock_offsets.tcl $(SHARED)
	FLOW_INPUT=$< FLOW_STEP=extract $(OPENROAD) $(FLOW_DIR)/eco_round.tcl > $(FLOW_OUT)/5_4_eco_extract.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/5_4_eco_extract.log; exit 1; }
	FLOW_INPUT=$< FLOW_STEP=repair $(call eco_round_env,1) $(OPENROAD) $(FLOW_DIR)/eco_round.tcl > $(FLOW_OUT)/5_4_eco_repair.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/5_4_eco_repair.log; exit 1; }
	FLOW_INPUT=$(FLOW_OUT)/5_4_eco_repair.odb FLOW_STEP=route $(call eco_round_env,1) $(if $(ECO_SHIFT_SDC),FLOW_SDC=$(ECO_SHIFT_SDC)) \
	    $(OPENROAD) $(FLOW_DIR)/eco_round.tcl > $(FLOW_OUT)/5_4_eco.log 2>&1 || { tail -20 $(FLOW_OUT)/5_4_eco.log; exit 1; }

# Later rounds (ECO_ROUND = 2 to 6) repair what the round before left: its router reroutes nets
# beside the changed ones, some of which come out longer, and its own new nets take their
# placement estimate until they are routed. A round repairs with the resizer unless the level
# sets ECO_ROUND_N_REPAIR = size for it (eco_size.tcl: resizing only, no new net).
define eco_round_rule
$$(FLOW_OUT)/$(2).odb: $$(FLOW_OUT)/$(1).odb $$(FLOW_DIR)/eco_round.tcl $$(FLOW_DIR)/eco_size.tcl $$(FLOW_DIR)/scan_links.tcl $$(FLOW_DIR)/clock_offsets.tcl $$(SHARED)
	FLOW_INPUT=$$< ECO_ROUND_NAME=$(2) FLOW_STEP=extract $$(OPENROAD) $$(FLOW_DIR)/eco_round.tcl > $$(FLOW_OUT)/$(2)_extract.log 2>&1 \
	    || { tail -20 $$(FLOW_OUT)/$(2)_extract.log; exit 1; }
	FLOW_INPUT=$$< ECO_ROUND_NAME=$(2) FLOW_STEP=repair $$(call eco_round_env,$(3)) $$(OPENROAD) $$(FLOW_DIR)/eco_round.tcl > $$(FLOW_OUT)/$(2)_repair.log 2>&1 \
	    || { tail -20 $$(FLOW_OUT)/$(2)_repair.log; exit 1; }
	FLOW_INPUT=$$(FLOW_OUT)/$(2)_repair.odb ECO_ROUND_NAME=$(2) FLOW_STEP=route $$(call eco_round_env,$(3)) $$(if $$(ECO_SHIFT_SDC),FLOW_SDC=$$(ECO_SHIFT_SDC)) \
	    $$(OPENROAD) $$(FLOW_DIR)/eco_round.tcl > $$(FLOW_OUT)/$(2).log 2>&1 || { tail -20 $$(FLOW_OUT)/$(2).log; exit 1; }
endef
$(eval $(call eco_round_rule,5_4_eco,5_5_eco,2))
$(eval $(call eco_round_rule,5_5_eco,5_6_eco,3))
$(eval $(call eco_round_rule,5_6_eco,5_7_eco,4))
$(eval $(call eco_round_rule,5_7_eco,5_8_eco,5))
$(eval $(call eco_round_rule,5_8_eco,5_9_eco,6))

ECO_LAST = $(word $(ECO_ROUND),5_4_eco 5_5_eco 5_6_eco 5_7_eco 5_8_eco 5_9_eco)
FINAL_INPUT = $(FLOW_OUT)/$(if $(filter 0,$(ECO_ROUND)),5_3_eco,$(ECO_LAST)).odb
$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def &: $(FINAL_INPUT) $(FLOW_DIR)/finish.tcl $(SHARED)
	FLOW_INPUT=$< $(OPENROAD) $(FLOW_DIR)/finish.tcl > $(FLOW_OUT)/6_final.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/6_final.log; exit 1; }

# Stream-out as the stock flow does it
# The layer file names its LEFs relative to the DEF's folder, and a DEF streamed from elsewhere
# loses its vias with only a warning, so the file is made for that folder and KLayout runs there.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
FINAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) $(FLOW_BLOCK_LEFS)
FINAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

$(FLOW_OUT)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(FINAL_LEFS) \
	    --reference-dir $(FLOW_OUT) --map-files $(PLATFORM_DIR)/sg13g2.map

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.def $(FLOW_OUT)/klayout.lyt
	cd $(FLOW_OUT) && GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$(if $(FLOW_GDS_EMPTY),|$(FLOW_GDS_EMPTY))' \
	    klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(FLOW_OUT)/6_final.def -rd in_files="$(FINAL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/6_gds.log 2>&1 || { tail -20 $(FLOW_OUT)/6_gds.log; exit 1; }

# Picture
# The routes are not drawn, only cells, blocks and pins, as for the placed picture.
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) $(FLOW_BLOCK_LEFS)
PICTURE_INPUT ?= $(FLOW_OUT)/6_final.odb
.PHONY: picture
picture: $(FLOW_OUT)/$(LEVEL)_route.png
$(FLOW_OUT)/$(LEVEL)_route.png: $(PICTURE_INPUT) $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture.py
	FLOW_INPUT=$< $(OPENROAD) $(FLOW_DIR)/picture.tcl > $(FLOW_OUT)/picture.log 2>&1
	klayout -b -r $(FLOW_DIR)/picture.py -rd def_file=$(FLOW_OUT)/$(LEVEL)_place.def -rd png_file=$@ \
	    -rd width=900 -rd lefs="$(PICTURE_LEFS)" >> $(FLOW_OUT)/picture.log 2>&1
