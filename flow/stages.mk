# Stages after synthesis for one level: make -f flow/stages.mk LEVEL=fec_part place

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/$(LEVEL)/config.mk

export FEC_ROOT := $(abspath $(FLOW_DIR)/..)
export FLOW_LEVEL := $(LEVEL)
export FLOW_THREADS ?= 8
export FLOW_BUILD ?= $(FEC_ROOT)/build/flow
export FLOW_OUT ?= $(FLOW_BUILD)/$(LEVEL)
export FLOW_NETLIST ?= $(FLOW_OUT)/$(FLOW_NETLIST_NAME)
export FLOW_SDC ?= $(FEC_ROOT)/constraints/$(LEVEL)_func.sdc
export FLOW_BLOCK_LEFS ?=
export FLOW_BLOCK_LIBS ?=

OPENROAD = openroad -no_splash -threads $(FLOW_THREADS) -exit
SHARED = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(LEVEL)/config.mk $(FLOW_SDC)

.PHONY: floorplan scan grid global_place place abstract picture check
floorplan: $(FLOW_OUT)/2_floorplan.odb
scan: $(FLOW_OUT)/3_scan.odb
grid: $(FLOW_OUT)/4_grid.odb
global_place: $(FLOW_OUT)/5_1_global.odb
place: $(FLOW_OUT)/5_place.odb

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_DIR)/$(LEVEL)/floorplan.tcl $(SHARED)
	FLOW_INPUT= $(OPENROAD) $(FLOW_DIR)/$(LEVEL)/floorplan.tcl > $(FLOW_OUT)/2_floorplan.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/2_floorplan.log; exit 1; }

$(FLOW_OUT)/3_scan.odb: $(FLOW_OUT)/2_floorplan.odb $(FLOW_DIR)/scan_swap.tcl $(SHARED)
	FLOW_INPUT=$< $(OPENROAD) $(FLOW_DIR)/scan_swap.tcl > $(FLOW_OUT)/3_scan.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/3_scan.log; exit 1; }

$(FLOW_OUT)/4_grid.odb: $(FLOW_OUT)/3_scan.odb $(FLOW_DIR)/$(LEVEL)/grid.tcl $(SHARED)
	FLOW_INPUT=$< $(OPENROAD) $(FLOW_DIR)/$(LEVEL)/grid.tcl > $(FLOW_OUT)/4_grid.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/4_grid.log; exit 1; }

$(FLOW_OUT)/5_1_global.odb: $(FLOW_OUT)/4_grid.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_timing.tcl $(SHARED)
	FLOW_INPUT=$< $(OPENROAD) $(FLOW_DIR)/global_place.tcl > $(FLOW_OUT)/5_1_global.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/5_1_global.log; exit 1; }

$(FLOW_OUT)/5_place.odb: $(FLOW_OUT)/5_1_global.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_timing.tcl $(SHARED)
	FLOW_INPUT=$< $(OPENROAD) $(FLOW_DIR)/place.tcl > $(FLOW_OUT)/5_place.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/5_place.log; exit 1; }

abstract: $(FLOW_OUT)/$(LEVEL)_fast.lib $(FLOW_OUT)/$(LEVEL).lef $(FLOW_OUT)/$(LEVEL)_typ.lib

$(FLOW_OUT)/$(LEVEL).lef $(FLOW_OUT)/$(LEVEL)_slow.lib: $(FLOW_OUT)/5_place.odb $(FLOW_DIR)/abstract.tcl
	FLOW_INPUT=$< FLOW_CORNER=slow $(OPENROAD) $(FLOW_DIR)/abstract.tcl > $(FLOW_OUT)/abstract_slow.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/abstract_slow.log; exit 1; }

$(FLOW_OUT)/$(LEVEL)_%.lib: $(FLOW_OUT)/5_place.odb $(FLOW_DIR)/abstract.tcl
	FLOW_INPUT=$< FLOW_CORNER=$* $(OPENROAD) $(FLOW_DIR)/abstract.tcl > $(FLOW_OUT)/abstract_$*.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/abstract_$*.log; exit 1; }

PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(FLOW_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) $(FLOW_BLOCK_LEFS)
PICTURE ?= $(FLOW_OUT)/$(LEVEL)_place.png
picture: $(PICTURE)
$(PICTURE): $(FLOW_OUT)/5_place.odb $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture.py
	FLOW_INPUT=$< $(OPENROAD) $(FLOW_DIR)/picture.tcl > $(FLOW_OUT)/picture.log 2>&1
	klayout -b -r $(FLOW_DIR)/picture.py -rd def_file=$(FLOW_OUT)/$(LEVEL)_place.def -rd png_file=$@ \
	    -rd width=900 -rd lefs="$(PICTURE_LEFS)" >> $(FLOW_OUT)/picture.log 2>&1

FLOW_CHECK_INPUT ?= $(FLOW_OUT)/5_place.odb
check: $(FLOW_CHECK_INPUT)
	FLOW_INPUT=$< $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl
