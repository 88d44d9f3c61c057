# Busselton-FEC build and checks
# make ci       the landing checks (README, "Testing")
# make handoff  the hand-off views of both routed levels under build/handoff
# make signoff  every level from a clean checkout, then the sign-off command

SHELL := /bin/bash
THREADS ?= 8
PYTHON ?= python3
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: ci test-model test-checks cases model bench bench-part bench-top mutants mutants-part \
        mutants-top flow handoff handoff-views signoff clean

ci: test-model test-checks bench bench-unit mutants flow

# Reference model
test-model:
	$(PYTHON) -m unittest discover -s tests/model -t .

cases:
	$(PYTHON) model/casegen.py

# Bad-input tests of the project's own target scripts
test-checks:
	$(PYTHON) -m unittest discover -s tests/checks -t .

# Murphi models, outside CI
model:
	model/murphi/run.sh

# Testbenches through the sign-off command
bench: bench-part bench-top

bench-part:
	signoff run signoff/fec_part.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/fec_part.bench

bench-top:
	signoff run signoff/fec_top.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/fec_top.bench

# Unit bench of the ring node, in Icarus
UNIT_OUT ?= build/unit
.PHONY: bench-unit
bench-unit:
	mkdir -p $(UNIT_OUT)
	iverilog -g2012 -o $(UNIT_OUT)/ring_node_tb.vvp -s ring_node_tb tb/unit/ring_node_tb.sv rtl/ring_node.sv \
	    rtl/sync_2ff.sv rtl/rst_sync.sv
	timeout 600 vvp -n $(UNIT_OUT)/ring_node_tb.vvp > $(UNIT_OUT)/ring_node_tb.log; status=$$?; \
	    cat $(UNIT_OUT)/ring_node_tb.log; \
	    [ $$status = 0 ] && grep -qx 'PASS ring_node_tb' $(UNIT_OUT)/ring_node_tb.log

# Mutants, from the first landing whose benches pass
mutants: mutants-part mutants-top

mutants-part:
	signoff run signoff/fec_part.toml -j $(THREADS) --only mutants --out build/signoff/fec_part.mutants

mutants-top:
	signoff run signoff/fec_top.toml -j $(THREADS) --only mutants --out build/signoff/fec_top.mutants

# Flow: fec_part through global placement with its checks, then early sign-off at both levels
include flow/Makefile.inc

flow: ci-flow ci-early

# Hand-off views
# Both levels are routed first. handoff-views writes the views from the routed databases as they
# stand, the partition's first, since the top's views time the partition by them.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF = $(MAKE) -f flow/handoff.mk FLOW_THREADS=$(THREADS) FLOW_BUILD=$(FLOW_BUILD) HANDOFF_DIR=$(HANDOFF_DIR)

handoff: top-route
	$(MAKE) handoff-views

handoff-views:
	$(HANDOFF) LEVEL=fec_part views
	$(HANDOFF) LEVEL=fec_top views
	$(PYTHON) flow/handoff_listing.py $(HANDOFF_DIR) fec_part fec_top > $(HANDOFF_DIR)/listing.txt
	cat $(HANDOFF_DIR)/listing.txt

# Full sign-off
# Both levels are built to GDS with their hand-off views, then every sign-off run and every script
# of our own runs to its end whatever the others gave, each with its output and exit code under
# build/signoff, and the target fails at the end if any of them failed. The last two steps write
# the hand-off's skew schedule and hold-buffer report.
SIGNOFF_OUT = build/signoff
CHECKS_OUT = $(SIGNOFF_OUT)/checks
SIGNOFF_FLOW = $(patsubst $(CURDIR)/%,%,$(FLOW_BUILD))
PART_OUT = $(FLOW_BUILD)/fec_part
TOP_OUT = $(FLOW_BUILD)/fec_top
SIGNOFF_STEPS = signoff_fec_part signoff_fec_top clock_tree_fec_part clock_tree_fec_top \
    hold_buffer_area_fec_part hold_buffer_area_fec_top tm2_spacing_fec_top ir_sum flat_timing \
    bank_read_latency burst_rate four_state_reset scan_shift_fec_part scan_shift_fec_top \
    scan_enable_fec_part scan_enable_fec_top skew_schedule hold_buffers

define step
( $(2) ) > $(CHECKS_OUT)/$(1).log 2>&1; echo $$? > $(CHECKS_OUT)/$(1).status
endef

# Sign-off's parasitics of one level at each corner, for the clock tree check
signoff_spefs = CHECK_SPEF_SLOW=$(SIGNOFF_OUT)/$(1)/parasitics/slow_1p08V_125C.spef \
    CHECK_SPEF_TYP=$(SIGNOFF_OUT)/$(1)/parasitics/typ_1p20V_25C.spef \
    CHECK_SPEF_FAST=$(SIGNOFF_OUT)/$(1)/parasitics/fast_1p32V_m40C.spef

signoff: handoff
	rm -rf $(CHECKS_OUT)
	mkdir -p $(CHECKS_OUT)
	$(call step,signoff_fec_part,signoff run signoff/fec_part.toml -j $(THREADS) -D flow=$(SIGNOFF_FLOW) \
	    --out $(SIGNOFF_OUT)/fec_part)
	$(call step,signoff_fec_top,signoff run signoff/fec_top.toml -j $(THREADS) -D flow=$(SIGNOFF_FLOW) \
	    --out $(SIGNOFF_OUT)/fec_top)
	$(call step,clock_tree_fec_part,CHECK_LEVEL=fec_part CHECK_ODB=$(PART_OUT)/6_final.odb \
	    $(call signoff_spefs,fec_part) CHECK_TREE_OUT=$(CHECKS_OUT)/clock_tree_fec_part.tree \
	    openroad -no_splash -threads $(THREADS) -exit checks/clock_tree.tcl)
	$(call step,clock_tree_fec_top,CHECK_LEVEL=fec_top CHECK_ODB=$(TOP_OUT)/6_final.odb \
	    $(call signoff_spefs,fec_top) CHECK_PART_TREE=$(CHECKS_OUT)/clock_tree_fec_part.tree \
	    CHECK_BLOCK_LIB_SLOW=$(PART_OUT)/fec_part_slow.lib CHECK_BLOCK_LIB_TYP=$(PART_OUT)/fec_part_typ.lib \
	    CHECK_BLOCK_LIB_FAST=$(PART_OUT)/fec_part_fast.lib \
	    openroad -no_splash -threads $(THREADS) -exit checks/clock_tree.tcl)
	$(call step,hold_buffer_area_fec_part,CHECK_ODB=$(PART_OUT)/6_final.odb openroad -no_splash -threads $(THREADS) -exit checks/hold_buffer_area.tcl)
	$(call step,hold_buffer_area_fec_top,CHECK_ODB=$(TOP_OUT)/6_final.odb openroad -no_splash -threads $(THREADS) -exit checks/hold_buffer_area.tcl)
	$(call step,tm2_spacing_fec_top,$(PYTHON) checks/tm2_spacing.py $(TOP_OUT)/6_final.gds --top fec_top)
	$(call step,ir_sum,$(PYTHON) checks/ir_sum.py $(SIGNOFF_OUT)/fec_top/report.json $(SIGNOFF_OUT)/fec_part/report.json)
	$(call step,flat_timing,CHECK_TOP_NETLIST=$(SIGNOFF_OUT)/fec_top/layout/final.v \
	    CHECK_PART_NETLIST=$(SIGNOFF_OUT)/fec_part/layout/final.v CHECK_TOP_SPEF_DIR=$(SIGNOFF_OUT)/fec_top/parasitics \
	    CHECK_PART_SPEF_DIR=$(SIGNOFF_OUT)/fec_part/parasitics CHECK_THREADS=$(THREADS) sta -no_splash -exit checks/flat_timing.tcl)
	$(call step,bank_read_latency,CHECK_OUT=$(CHECKS_OUT)/bank_read_latency checks/bank_read_latency.sh)
	$(call step,burst_rate,CHECK_OUT=$(CHECKS_OUT)/burst_rate checks/burst_rate.sh)
	$(call step,four_state_reset,CHECK_OUT=$(CHECKS_OUT)/four_state checks/four_state_reset.sh fec_part fec_top)
	$(call step,scan_shift_fec_part,CHECK_OUT=$(CHECKS_OUT)/scan_shift checks/scan_shift.sh fec_part $(PART_OUT)/6_final.v)
	$(call step,scan_shift_fec_top,CHECK_OUT=$(CHECKS_OUT)/scan_shift checks/scan_shift.sh fec_top $(TOP_OUT)/6_final.v \
	    $(PART_OUT)/6_final.v)
	$(call step,scan_enable_fec_part,$(PYTHON) checks/scan_enable.py --top fec_part $(PART_OUT)/6_final.v)
	$(call step,scan_enable_fec_top,$(PYTHON) checks/scan_enable.py --top fec_top $(TOP_OUT)/6_final.v $(PART_OUT)/6_final.v)
	$(call step,skew_schedule,REPORT_PART_ODB=$(PART_OUT)/6_final.odb REPORT_TOP_ODB=$(TOP_OUT)/6_final.odb \
	    REPORT_PART_SPEF_DIR=$(SIGNOFF_OUT)/fec_part/parasitics REPORT_TOP_SPEF_DIR=$(SIGNOFF_OUT)/fec_top/parasitics \
	    REPORT_PART_LIB_DIR=$(PART_OUT) REPORT_OUT=$(HANDOFF_DIR)/skew_schedule.csv \
	    openroad -no_splash -threads $(THREADS) -exit flow/schedule_report.tcl)
	$(call step,hold_buffers,REPORT_FLOW=$(FLOW_BUILD) REPORT_OUT=$(HANDOFF_DIR)/hold_buffers.rst \
	    openroad -no_splash -threads $(THREADS) -exit flow/hold_report.tcl)
	@failed=0; \
	for name in $(SIGNOFF_STEPS); do \
	    code=$$(cat $(CHECKS_OUT)/$$name.status 2>/dev/null || echo missing); \
	    verdict=$$(grep -E '^(CHECK |SIGNOFF )' $(CHECKS_OUT)/$$name.log 2>/dev/null | tail -1); \
	    printf '%-26s %-8s %s\n' $$name "$$code" "$$verdict"; \
	    [ "$$code" = 0 ] || failed=1; \
	done; \
	exit $$failed

clean:
	rm -rf build/*
