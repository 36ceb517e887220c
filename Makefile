SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD_DIR ?= build/ptc
VIEW_DIR ?= build/views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export THREADS BUILD_DIR VIEW_DIR PDK_ROOT FLOW_HOME

YOSYS = yosys -q
OPENROAD = openroad -no_init -exit -threads $(THREADS)

MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS = $(VIEW_DIR)/$(MACRO).lef $(VIEW_DIR)/$(MACRO).lib

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON = design.json flow/ptc/setup.tcl $(wildcard flow/lib/*.tcl) $(VIEWS)
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)

# A stage runs again only when the content of its inputs or the thread count changes, since a
# new checkout gives every file a new date. $(call stage,NAME,INPUTS,COMMAND[,FOLDER])
define stage
	@mkdir -p $(or $(4),$(BUILD_DIR))/logs
	@dir=$(or $(4),$(BUILD_DIR)); \
	sum=$$( { echo THREADS=$(THREADS); sha256sum $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $$dir/$(1).hash 2>/dev/null)" = "$$sum" ] && \
	    { [ -e $$dir/$(1).odb ] || [ -e $$dir/$(1).v ]; }; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $$dir/$(1).hash; \
	    echo "$(1): running, log in $$dir/logs/$(1).log"; \
	    start=$$(date +%s); \
	    if ! $(3) > $$dir/logs/$(1).log 2>&1; then \
	        tail -n 40 $$dir/logs/$(1).log; echo "$(1): failed"; exit 1; \
	    fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > $$dir/$(1).hash; \
	fi
endef
.PHONY: macro-views views synth floorplan place cts grt route finish ci-flow bench clean ci model-check \
	floorplan-check early fourstate-check scan-check clock-check signoff pictures eco eco-check paths \
	floorplan-check-78 clock-check-78 scan-check-78 paths-78 antenna-margin \
	rtl-b-diff synth-b eco-b eco-check-78b floorplan-check-78b clock-check-78b scan-check-78b paths-78b \
	fourstate-check-b bench-b hashes rtl-b1-diff synth-b1 eco-b1 mask-list \
	floorplan-check-78b1 clock-check-78b1 scan-check-78b1 paths-78b1 eco-check-78b1 \
	$(addprefix eco-round-,$(ECO_ROUNDS))

# run-time views of the SRAM
# The kit's LEF has no antenna data, so every input gets a gate area and the router can repair
# long nets into the macro. The Liberty's 0.04 ns input transition is met by no cell, so it is
# dropped here and a limit of our own is set in the SDC.
macro-views: $(VIEWS)

$(VIEW_DIR)/$(MACRO).lef: $(MACRO_DIR)/lef/$(MACRO).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(VIEW_DIR)/$(MACRO).lib: $(MACRO_DIR)/lib/$(MACRO)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

# stages
synth: macro-views
	$(call stage,1_synth,$(COMMON) $(RTL) flow/scripts/synth.tcl,$(YOSYS) -c flow/scripts/synth.tcl)

floorplan: synth
	$(call stage,2_floorplan,$(COMMON) $(CONSTRAINTS) $(BUILD_DIR)/1_synth.v flow/scripts/floorplan.tcl \
	    flow/ptc/floorplan.tcl flow/ptc/pdn.tcl flow/ptc/scan.tcl,$(OPENROAD) flow/scripts/floorplan.tcl)

place: floorplan
	$(call stage,3_place,$(COMMON) $(CONSTRAINTS) $(BUILD_DIR)/2_floorplan.odb flow/scripts/place.tcl \
	    flow/ptc/scan.tcl,$(OPENROAD) flow/scripts/place.tcl)

cts: place
	$(call stage,4_cts,$(COMMON) $(CONSTRAINTS) $(BUILD_DIR)/3_place.odb flow/scripts/cts.tcl \
	    flow/ptc/clock.tcl,$(OPENROAD) flow/scripts/cts.tcl)

grt: cts
	$(call stage,5_1_grt,$(COMMON) $(CONSTRAINTS) $(BUILD_DIR)/4_cts.odb flow/scripts/grt.tcl,$(OPENROAD) flow/scripts/grt.tcl)

route: grt
	$(call stage,5_route,$(COMMON) $(CONSTRAINTS) $(BUILD_DIR)/5_1_grt.odb flow/scripts/route.tcl,$(OPENROAD) flow/scripts/route.tcl)

finish: route
	$(call stage,6_final,$(COMMON) $(BUILD_DIR)/5_route.odb flow/scripts/finish.tcl flow/ptc/final.tcl flow/scripts/gds.py,$(OPENROAD) flow/scripts/finish.tcl)

ci-flow: place

# 78 MHz revision
# Each file eco/roundN.tcl is one ECO round, applied to the layout of the round before, the
# first to a copy of the frozen 75 MHz layout. The last round's layout is the revision's.
ECO_DIR ?= build/ptc_78
ECO_ROUNDS := $(sort $(patsubst eco/round%.tcl,%,$(wildcard eco/round*.tcl)))
ECO_LAST := $(lastword $(ECO_ROUNDS))
eco_start = $(if $(filter 1,$(1)),$(BUILD_DIR)/6_final.odb,$(ECO_DIR)/round$(shell expr $(1) - 1).odb)

define eco_round
eco-round-$(1): $(if $(filter 1,$(1)),finish,eco-round-$(shell expr $(1) - 1))
	$$(call stage,round$(1),$$(COMMON) $$(CONSTRAINTS) $$(call eco_start,$(1)) eco/round$(1).tcl \
	    flow/scripts/eco.tcl flow/ptc/final.tcl flow/scripts/gds.py,ECO_ROUND=$(1) ECO_DIR=$$(ECO_DIR) \
	    ECO_START=$$(call eco_start,$(1)) $$(OPENROAD) flow/scripts/eco.tcl,$$(ECO_DIR))
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# The final files are copied only when they differ, so that a make eco in a built folder leaves
# them alone while a sign-off run reads them.
eco: eco-round-$(ECO_LAST)
	for suffix in odb def v gds; do \
	    cmp -s $(ECO_DIR)/round$(ECO_LAST).$$suffix $(ECO_DIR)/6_final.$$suffix || \
	        cp $(ECO_DIR)/round$(ECO_LAST).$$suffix $(ECO_DIR)/6_final.$$suffix; \
	done

# revision B of the 78 MHz stepping
# KEY_MIN is added to the 78 MHz layout by a functional ECO, a stage of its own that runs the
# round driver on that layout with eco/key_min/key_min.tcl. Revision B's synthesized netlist is
# what sign-off compares the layout with.
REVB_DIR ?= build/ptc_78b
RTL_B = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_b.json"))["files"]))')
REVB_ECO = eco/key_min/key_min.tcl eco/key_min/patch.tcl

# revision B's change to the frozen RTL, as a diff
rtl-b-diff:
	@for file in rtl_b/*.sv; do diff -u rtl/$$(basename $$file) $$file || true; done

synth-b: macro-views
	$(call stage,1_synth,design_b.json $(COMMON) $(RTL_B) flow/scripts/synth.tcl,DESIGN_JSON=design_b.json \
	    BUILD_DIR=$(REVB_DIR) $(YOSYS) -c flow/scripts/synth.tcl,$(REVB_DIR))

eco-b: eco synth-b
	$(call stage,key_min,$(COMMON) $(CONSTRAINTS) $(ECO_DIR)/6_final.odb $(CHAINS) $(REVB_ECO) \
	    flow/scripts/eco.tcl flow/ptc/final.tcl flow/scripts/gds.py,ECO_STAGE=key_min ECO_FILE=eco/key_min/key_min.tcl \
	    ECO_DIR=$(REVB_DIR) ECO_START=$(ECO_DIR)/6_final.odb ECO_ANTENNA_ON_MARGIN=1 \
	    ECO_DIODE_PREFIX=ANTENNA_KEY_MIN_ SCAN_CHAINS=$(CHAINS) $(OPENROAD) flow/scripts/eco.tcl,$(REVB_DIR))
	$(call stage,spares,$(COMMON) $(REVB_DIR)/key_min.odb eco/spares/spares.tcl flow/ptc/final.tcl flow/scripts/gds.py, \
	    SPARE_DIR=$(REVB_DIR) SPARE_START=$(REVB_DIR)/key_min.odb $(OPENROAD) eco/spares/spares.tcl,$(REVB_DIR))
	for suffix in odb def v gds; do \
	    cmp -s $(REVB_DIR)/spares.$$suffix $(REVB_DIR)/6_final.$$suffix || \
	        cp $(REVB_DIR)/spares.$$suffix $(REVB_DIR)/6_final.$$suffix; \
	done

# revision B1 of the 78 MHz stepping
# STEPPING is added to revision B's layout, spares included, by a metal-only change: the stage
# rewires spare gates beside the configuration registers and routes the nets that it changes.
REVB1_DIR ?= build/ptc_78b1
RTL_B1 = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_b1.json"))["files"]))')

# revision B1's change to revision B's RTL, as a diff
rtl-b1-diff:
	@for file in rtl_b1/*.sv; do diff -u rtl_b/$$(basename $$file) $$file || true; done

synth-b1: macro-views
	$(call stage,1_synth,design_b1.json $(COMMON) $(RTL_B1) flow/scripts/synth.tcl,DESIGN_JSON=design_b1.json \
	    BUILD_DIR=$(REVB1_DIR) $(YOSYS) -c flow/scripts/synth.tcl,$(REVB1_DIR))

eco-b1: eco-b synth-b1
	$(call stage,stepping,$(COMMON) $(REVB_DIR)/6_final.odb eco/stepping/stepping.tcl flow/ptc/final.tcl \
	    eco/stepping/pin_vias.py flow/scripts/gds.py flow/scripts/antenna_margin.py,ECO_DIR=$(REVB1_DIR) \
	    ECO_START=$(REVB_DIR)/6_final.odb \
	    $(OPENROAD) eco/stepping/stepping.tcl,$(REVB1_DIR))
	for suffix in odb def v gds; do \
	    cmp -s $(REVB1_DIR)/stepping.$$suffix $(REVB1_DIR)/6_final.$$suffix || \
	        cp $(REVB1_DIR)/stepping.$$suffix $(REVB1_DIR)/6_final.$$suffix; \
	done

# own checks
model-check:
	python3 -m pytest -q model

fourstate-check:
	python3 checks/fourstate/run.py
	python3 checks/fourstate/run.py --patch tests/faults/fourstate_valid_without_reset.patch --expect-fail

floorplan-check: place
	openroad -python -exit checks/floorplan_check.py $(BUILD_DIR)/3_place.odb
	openroad -no_init -exit tests/cases/floorplan_mutant.tcl
	@if openroad -python -exit checks/floorplan_check.py $(BUILD_DIR)/floorplan_mutant.odb; then \
	    echo "floorplan check passed a mutated floorplan"; exit 1; \
	else echo "floorplan check fails the mutated floorplan, as it must"; fi

early: place
	signoff run signoff/ptc.toml --early $(BUILD_DIR)/3_place.odb --out build/signoff-early

# clock tree, measured on the final layout with sign-off's extracted parasitics
SIGNOFF_OUT ?= build/signoff/ptc
CHECK_DIR ?= build/checks
SPEF = --spef slow=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef --spef fast=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef \
	--spef typical=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef

clock-check:
	@mkdir -p $(CHECK_DIR)
	python3 checks/clock_tree.py $(BUILD_DIR)/6_final.odb $(SPEF) --report $(CHECK_DIR)/clock_tree.rpt
	BUILD_DIR=$(CHECK_DIR) CLOCK_TREE_DB=$(BUILD_DIR)/4_cts.odb openroad -no_init -exit -threads $(THREADS) \
	    tests/cases/clock_delayed_sink.tcl
	@if python3 checks/clock_tree.py $(CHECK_DIR)/clock_delayed_sink.odb --corners slow \
	    --report $(CHECK_DIR)/clock_delayed_sink.rpt; then \
	    echo "clock tree check passed a delayed sink"; exit 1; \
	else echo "clock tree check fails the delayed sink, as it must"; fi

# scan chains, shifted through on the final netlist
CHAINS = $(BUILD_DIR)/reports/3_place_scan_chains.rpt

scan-check:
	@mkdir -p $(CHECK_DIR)
	python3 checks/scan/run.py $(BUILD_DIR)/6_final.v $(CHAINS) --build $(CHECK_DIR)/scan
	python3 tests/cases/scan_mutant.py swap $(CHAINS) $(CHECK_DIR)/scan_swapped.rpt
	python3 checks/scan/run.py $(BUILD_DIR)/6_final.v $(CHECK_DIR)/scan_swapped.rpt \
	    --build $(CHECK_DIR)/scan_swap --expect-fail
	python3 tests/cases/scan_mutant.py skip $(BUILD_DIR)/6_final.v $(CHAINS) $(CHECK_DIR)/scan_skipped.v
	python3 checks/scan/run.py $(CHECK_DIR)/scan_skipped.v $(CHAINS) --build $(CHECK_DIR)/scan_skip --expect-fail

# worst path of each group at ss in func, at both periods, with sign-off's parasitics
paths:
	@mkdir -p $(CHECK_DIR)
	python3 checks/worst_paths.py $(BUILD_DIR)/6_final.odb --spef $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    --periods 13.333 12.820 --report $(CHECK_DIR)/worst_paths.rpt
	@if python3 checks/worst_paths.py $(BUILD_DIR)/6_final.odb --spef $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    --periods 13.333 --pattern 'window=^u_windw/' --report $(CHECK_DIR)/worst_paths_mistyped.rpt; then \
	    echo "worst path report passed a group that matches nothing"; exit 1; \
	else echo "worst path report fails a group that matches nothing, as it must"; fi

# own checks on the 78 MHz layout
SPEF_78 = --spef slow=$(SIGNOFF_OUT_78)/parasitics/ss_100C_1v60.spef \
	--spef fast=$(SIGNOFF_OUT_78)/parasitics/ff_n40C_1v95.spef \
	--spef typical=$(SIGNOFF_OUT_78)/parasitics/tt_025C_1v80.spef

floorplan-check-78:
	openroad -python -exit checks/floorplan_check.py $(ECO_DIR)/6_final.odb

clock-check-78:
	@mkdir -p $(CHECK_DIR_78)
	CORE_PERIOD=12.820 python3 checks/clock_tree.py $(ECO_DIR)/6_final.odb $(SPEF_78) \
	    --report $(CHECK_DIR_78)/clock_tree.rpt

scan-check-78:
	@mkdir -p $(CHECK_DIR_78)
	python3 checks/scan/run.py $(ECO_DIR)/6_final.v $(CHAINS) --build $(CHECK_DIR_78)/scan

paths-78:
	@mkdir -p $(CHECK_DIR_78)
	python3 checks/worst_paths.py $(ECO_DIR)/6_final.odb --spef $(SIGNOFF_OUT_78)/parasitics/ss_100C_1v60.spef \
	    --periods 12.820 --report $(CHECK_DIR_78)/worst_paths.rpt

# own checks on revision B's layout
# Each check also runs on a bad input made from revision B's layout, and must fail on it.
SIGNOFF_OUT_78B ?= build/signoff/ptc_78b
CHECK_DIR_78B ?= build/checks_78b
CHAINS_78B = $(REVB_DIR)/reports/scan_chains.rpt
SPEF_78B = --spef slow=$(SIGNOFF_OUT_78B)/parasitics/ss_100C_1v60.spef \
	--spef fast=$(SIGNOFF_OUT_78B)/parasitics/ff_n40C_1v95.spef \
	--spef typical=$(SIGNOFF_OUT_78B)/parasitics/tt_025C_1v80.spef
REVB_FLOPS = 'u_config\/key_min*' 'u_cluster_in\/key_min_s*'

floorplan-check-78b:
	@mkdir -p $(CHECK_DIR_78B)
	openroad -python -exit checks/floorplan_check.py $(REVB_DIR)/6_final.odb --netlist $(REVB_DIR)/1_synth.v
	FLOORPLAN_MUTANT_DB=$(REVB_DIR)/6_final.odb FLOORPLAN_MUTANT_OUT=$(CHECK_DIR_78B)/floorplan_mutant.odb \
	    openroad -no_init -exit tests/cases/floorplan_mutant.tcl
	@if openroad -python -exit checks/floorplan_check.py $(CHECK_DIR_78B)/floorplan_mutant.odb \
	    --netlist $(REVB_DIR)/1_synth.v; then \
	    echo "floorplan check passed a mutated revision B layout"; exit 1; \
	else echo "floorplan check fails the mutated revision B layout, as it must"; fi

clock-check-78b:
	@mkdir -p $(CHECK_DIR_78B)
	CORE_PERIOD=12.820 python3 checks/clock_tree.py $(REVB_DIR)/6_final.odb $(SPEF_78B) \
	    --report $(CHECK_DIR_78B)/clock_tree.rpt
	BUILD_DIR=$(CHECK_DIR_78B) CLOCK_TREE_DB=$(REVB_DIR)/6_final.odb openroad -no_init -exit -threads $(THREADS) \
	    tests/cases/clock_delayed_sink.tcl
	@if CORE_PERIOD=12.820 python3 checks/clock_tree.py $(CHECK_DIR_78B)/clock_delayed_sink.odb --corners slow \
	    --report $(CHECK_DIR_78B)/clock_delayed_sink.rpt; then \
	    echo "clock tree check passed a delayed sink on revision B"; exit 1; \
	else echo "clock tree check fails the delayed sink on revision B, as it must"; fi

scan-check-78b:
	@mkdir -p $(CHECK_DIR_78B)
	python3 checks/scan/run.py $(REVB_DIR)/6_final.v $(CHAINS_78B) --build $(CHECK_DIR_78B)/scan
	python3 tests/cases/scan_mutant.py swap $(CHAINS_78B) $(CHECK_DIR_78B)/scan_swapped.rpt
	python3 checks/scan/run.py $(REVB_DIR)/6_final.v $(CHECK_DIR_78B)/scan_swapped.rpt \
	    --build $(CHECK_DIR_78B)/scan_swap --expect-fail
	python3 tests/cases/scan_mutant.py skip $(REVB_DIR)/6_final.v $(CHAINS_78B) $(CHECK_DIR_78B)/scan_skipped.v
	python3 checks/scan/run.py $(CHECK_DIR_78B)/scan_skipped.v $(CHAINS_78B) --build $(CHECK_DIR_78B)/scan_skip --expect-fail

paths-78b:
	@mkdir -p $(CHECK_DIR_78B)
	python3 checks/worst_paths.py $(REVB_DIR)/6_final.odb --spef $(SIGNOFF_OUT_78B)/parasitics/ss_100C_1v60.spef \
	    --periods 12.820 --report $(CHECK_DIR_78B)/worst_paths.rpt
	@if python3 checks/worst_paths.py $(REVB_DIR)/6_final.odb --spef $(SIGNOFF_OUT_78B)/parasitics/ss_100C_1v60.spef \
	    --periods 12.820 --pattern 'window=^u_windw/' --report $(CHECK_DIR_78B)/worst_paths_mistyped.rpt; then \
	    echo "worst path report passed a group that matches nothing"; exit 1; \
	else echo "worst path report fails a group that matches nothing, as it must"; fi

# cells touched by the functional ECO against the 78 MHz layout, diodes included, within its
# budget of 300; then the share of every round and the patch against the 75 MHz layout
REVB_BUDGET = 300

# The spare cells are counted apart, against the planned 764 (doc/plan.rst, Spare cells).
REVB_SPARES = --spares 'spare_*' --spare-count 764

eco-check-78b:
	@mkdir -p $(CHECK_DIR_78B)
	python3 checks/eco_cells.py $(ECO_DIR)/6_final.odb $(REVB_DIR)/6_final.odb --max-cells $(REVB_BUDGET) \
	    --new-flops $(REVB_FLOPS) $(REVB_SPARES) --report $(CHECK_DIR_78B)/eco_cells.rpt
	python3 checks/eco_cells.py $(BUILD_DIR)/6_final.odb $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round).odb) \
	    $(REVB_DIR)/6_final.odb --limit 100 --new-flops $(REVB_FLOPS) $(REVB_SPARES) \
	    --report $(CHECK_DIR_78B)/eco_cells_75.rpt
	openroad -python -exit tests/cases/eco_mutant.py over $(REVB_DIR)/6_final.odb $(CHECK_DIR_78B)/eco_over.odb
	@if python3 checks/eco_cells.py $(ECO_DIR)/6_final.odb $(CHECK_DIR_78B)/eco_over.odb --max-cells $(REVB_BUDGET) \
	    --new-flops $(REVB_FLOPS) $(REVB_SPARES) --report $(CHECK_DIR_78B)/eco_over.rpt; then \
	    echo "ECO cells check passed the over mutant of revision B"; exit 1; \
	else echo "ECO cells check fails the over mutant of revision B, as it must"; fi
	@if python3 checks/eco_cells.py $(ECO_DIR)/6_final.odb $(REVB_DIR)/6_final.odb --max-cells $(REVB_BUDGET) \
	    $(REVB_SPARES) --report $(CHECK_DIR_78B)/eco_flops.rpt; then \
	    echo "ECO cells check passed revision B's new flops without their names"; exit 1; \
	else echo "ECO cells check fails revision B's new flops without their names, as it must"; fi
	openroad -python -exit tests/cases/eco_mutant.py spare $(REVB_DIR)/6_final.odb $(CHECK_DIR_78B)/eco_spare.odb
	@if python3 checks/eco_cells.py $(ECO_DIR)/6_final.odb $(CHECK_DIR_78B)/eco_spare.odb --max-cells $(REVB_BUDGET) \
	    --new-flops $(REVB_FLOPS) $(REVB_SPARES) --report $(CHECK_DIR_78B)/eco_spare.rpt; then \
	    echo "ECO cells check passed revision B with a spare cell missing"; exit 1; \
	else echo "ECO cells check fails revision B with a spare cell missing, as it must"; fi

# own checks on revision B1's layout
# Each check also runs on a bad input made from revision B1's layout, and must fail on it. The
# metal-only change touches no cell, so its budget is none.
SIGNOFF_OUT_78B1 ?= build/signoff/ptc_78b1
CHECK_DIR_78B1 ?= build/checks_78b1
SPEF_78B1 = --spef slow=$(SIGNOFF_OUT_78B1)/parasitics/ss_100C_1v60.spef \
	--spef fast=$(SIGNOFF_OUT_78B1)/parasitics/ff_n40C_1v95.spef \
	--spef typical=$(SIGNOFF_OUT_78B1)/parasitics/tt_025C_1v80.spef

floorplan-check-78b1:
	@mkdir -p $(CHECK_DIR_78B1)
	openroad -python -exit checks/floorplan_check.py $(REVB1_DIR)/6_final.odb --netlist $(REVB1_DIR)/1_synth.v
	FLOORPLAN_MUTANT_DB=$(REVB1_DIR)/6_final.odb FLOORPLAN_MUTANT_OUT=$(CHECK_DIR_78B1)/floorplan_mutant.odb \
	    openroad -no_init -exit tests/cases/floorplan_mutant.tcl
	@if openroad -python -exit checks/floorplan_check.py $(CHECK_DIR_78B1)/floorplan_mutant.odb \
	    --netlist $(REVB1_DIR)/1_synth.v; then \
	    echo "floorplan check passed a mutated revision B1 layout"; exit 1; \
	else echo "floorplan check fails the mutated revision B1 layout, as it must"; fi

clock-check-78b1:
	@mkdir -p $(CHECK_DIR_78B1)
	CORE_PERIOD=12.820 python3 checks/clock_tree.py $(REVB1_DIR)/6_final.odb $(SPEF_78B1) \
	    --report $(CHECK_DIR_78B1)/clock_tree.rpt
	BUILD_DIR=$(CHECK_DIR_78B1) CLOCK_TREE_DB=$(REVB1_DIR)/6_final.odb openroad -no_init -exit -threads $(THREADS) \
	    tests/cases/clock_delayed_sink.tcl
	@if CORE_PERIOD=12.820 python3 checks/clock_tree.py $(CHECK_DIR_78B1)/clock_delayed_sink.odb --corners slow \
	    --report $(CHECK_DIR_78B1)/clock_delayed_sink.rpt; then \
	    echo "clock tree check passed a delayed sink on revision B1"; exit 1; \
	else echo "clock tree check fails the delayed sink on revision B1, as it must"; fi

scan-check-78b1:
	@mkdir -p $(CHECK_DIR_78B1)
	python3 checks/scan/run.py $(REVB1_DIR)/6_final.v $(CHAINS_78B) --build $(CHECK_DIR_78B1)/scan
	python3 tests/cases/scan_mutant.py swap $(CHAINS_78B) $(CHECK_DIR_78B1)/scan_swapped.rpt
	python3 checks/scan/run.py $(REVB1_DIR)/6_final.v $(CHECK_DIR_78B1)/scan_swapped.rpt \
	    --build $(CHECK_DIR_78B1)/scan_swap --expect-fail
	python3 tests/cases/scan_mutant.py skip $(REVB1_DIR)/6_final.v $(CHAINS_78B) $(CHECK_DIR_78B1)/scan_skipped.v
	python3 checks/scan/run.py $(CHECK_DIR_78B1)/scan_skipped.v $(CHAINS_78B) --build $(CHECK_DIR_78B1)/scan_skip \
	    --expect-fail

paths-78b1:
	@mkdir -p $(CHECK_DIR_78B1)
	python3 checks/worst_paths.py $(REVB1_DIR)/6_final.odb --spef $(SIGNOFF_OUT_78B1)/parasitics/ss_100C_1v60.spef \
	    --periods 12.820 --report $(CHECK_DIR_78B1)/worst_paths.rpt
	@if python3 checks/worst_paths.py $(REVB1_DIR)/6_final.odb --spef $(SIGNOFF_OUT_78B1)/parasitics/ss_100C_1v60.spef \
	    --periods 12.820 --pattern 'window=^u_windw/' --report $(CHECK_DIR_78B1)/worst_paths_mistyped.rpt; then \
	    echo "worst path report passed a group that matches nothing"; exit 1; \
	else echo "worst path report fails a group that matches nothing, as it must"; fi

eco-check-78b1:
	@mkdir -p $(CHECK_DIR_78B1)
	python3 checks/eco_cells.py $(REVB_DIR)/6_final.odb $(REVB1_DIR)/6_final.odb --max-cells 0 \
	    --report $(CHECK_DIR_78B1)/eco_cells.rpt
	openroad -python -exit tests/cases/eco_mutant.py over $(REVB1_DIR)/6_final.odb $(CHECK_DIR_78B1)/eco_over.odb
	@if python3 checks/eco_cells.py $(REVB_DIR)/6_final.odb $(CHECK_DIR_78B1)/eco_over.odb --max-cells 0 \
	    --report $(CHECK_DIR_78B1)/eco_over.rpt; then \
	    echo "ECO cells check passed the over mutant of revision B1"; exit 1; \
	else echo "ECO cells check fails the over mutant of revision B1, as it must"; fi

# masks that revision B1 changes
# A layer-by-layer comparison of the two GDS files. It fails where a mask below mcon differs,
# so it must fail on revision B against the 78 MHz layout, which added cells.
MASK_LAYERS = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

mask-list:
	@mkdir -p $(CHECK_DIR_78B1)
	klayout -zz -rd base=$(REVB_DIR)/6_final.gds -rd new=$(REVB1_DIR)/6_final.gds -rd layer_properties=$(MASK_LAYERS) \
	    -rd report=$(CHECK_DIR_78B1)/mask_list.rpt -r checks/mask_list.py > $(CHECK_DIR_78B1)/mask_list.log
	@grep '^masks that change' $(CHECK_DIR_78B1)/mask_list.rpt
	@if klayout -zz -rd base=$(ECO_DIR)/6_final.gds -rd new=$(REVB_DIR)/6_final.gds -rd layer_properties=$(MASK_LAYERS) \
	    -rd report=$(CHECK_DIR_78B1)/mask_list_revb.rpt -r checks/mask_list.py > $(CHECK_DIR_78B1)/mask_list_revb.log; then \
	    echo "mask list passed revision B against the 78 MHz layout"; exit 1; \
	else echo "mask list fails revision B against the 78 MHz layout, as it must"; fi

# cells touched by the ECO rounds, and the frozen cells, pins and outline
eco-check:
	@mkdir -p $(CHECK_DIR_78)
	python3 checks/eco_cells.py $(BUILD_DIR)/6_final.odb $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round).odb) \
	    --report $(CHECK_DIR_78)/eco_cells.rpt
	for fault in over flop; do \
	    openroad -python -exit tests/cases/eco_mutant.py $$fault $(ECO_DIR)/6_final.odb $(CHECK_DIR_78)/eco_$$fault.odb; \
	    if python3 checks/eco_cells.py $(BUILD_DIR)/6_final.odb $(CHECK_DIR_78)/eco_$$fault.odb \
	        --report $(CHECK_DIR_78)/eco_$$fault.rpt; then \
	        echo "ECO cells check passed the $$fault mutant"; exit 1; \
	    else echo "ECO cells check fails the $$fault mutant, as it must"; fi; \
	done

# antenna margin of the four final layouts
# Every net keeps a 30% ratio margin, as OpenROAD's repair counts it: no ratio above 70% of its
# limit. The check fails on round 4's layout (release 1.1), which has nets above that share.
ANTENNA_MARGIN ?= 30

antenna-margin:
	@mkdir -p $(CHECK_DIR) $(CHECK_DIR_78)
	ANTENNA_DB=$(BUILD_DIR)/6_final.odb ANTENNA_REPORT=$(CHECK_DIR)/antennas_verbose.rpt \
	    $(OPENROAD) flow/scripts/antenna_report.tcl > $(CHECK_DIR)/antennas_verbose.log
	python3 flow/scripts/antenna_margin.py $(CHECK_DIR)/antennas_verbose.rpt --margin $(ANTENNA_MARGIN) --check \
	    | tee $(CHECK_DIR)/antenna_margin.rpt
	ANTENNA_DB=$(ECO_DIR)/6_final.odb ANTENNA_REPORT=$(CHECK_DIR_78)/antennas_verbose.rpt \
	    $(OPENROAD) flow/scripts/antenna_report.tcl > $(CHECK_DIR_78)/antennas_verbose.log
	python3 flow/scripts/antenna_margin.py $(CHECK_DIR_78)/antennas_verbose.rpt --margin $(ANTENNA_MARGIN) --check \
	    | tee $(CHECK_DIR_78)/antenna_margin.rpt
	@mkdir -p $(CHECK_DIR_78B)
	ANTENNA_DB=$(REVB_DIR)/6_final.odb ANTENNA_REPORT=$(CHECK_DIR_78B)/antennas_verbose.rpt \
	    $(OPENROAD) flow/scripts/antenna_report.tcl > $(CHECK_DIR_78B)/antennas_verbose.log
	python3 flow/scripts/antenna_margin.py $(CHECK_DIR_78B)/antennas_verbose.rpt --margin $(ANTENNA_MARGIN) --check \
	    | tee $(CHECK_DIR_78B)/antenna_margin.rpt
	@mkdir -p $(CHECK_DIR_78B1)
	ANTENNA_DB=$(REVB1_DIR)/6_final.odb ANTENNA_REPORT=$(CHECK_DIR_78B1)/antennas_verbose.rpt \
	    $(OPENROAD) flow/scripts/antenna_report.tcl > $(CHECK_DIR_78B1)/antennas_verbose.log
	python3 flow/scripts/antenna_margin.py $(CHECK_DIR_78B1)/antennas_verbose.rpt --margin $(ANTENNA_MARGIN) --check \
	    | tee $(CHECK_DIR_78B1)/antenna_margin.rpt
	ANTENNA_DB=$(ECO_DIR)/round4.odb ANTENNA_REPORT=$(CHECK_DIR_78)/antennas_round4.rpt \
	    $(OPENROAD) flow/scripts/antenna_report.tcl > $(CHECK_DIR_78)/antennas_round4.log
	@if python3 flow/scripts/antenna_margin.py $(CHECK_DIR_78)/antennas_round4.rpt --margin $(ANTENNA_MARGIN) \
	    --check > $(CHECK_DIR_78)/antenna_margin_round4.rpt; then \
	    echo "antenna margin check passed round 4's layout"; exit 1; \
	else tail -n 1 $(CHECK_DIR_78)/antenna_margin_round4.rpt; \
	    echo "antenna margin check fails round 4's layout, as it must"; fi

# layout pictures for runs/, made by flow/scripts/picture.py from the final DEF
pictures:
	klayout -zz -rd def=$(BUILD_DIR)/6_final.def -rd out=runs/ptc_routed.png -r flow/scripts/picture.py
	klayout -zz -rd def=$(BUILD_DIR)/6_final.def -rd out=runs/ptc_clock.png -rd 'nets=clk_core.*' \
	    -r flow/scripts/picture.py
	klayout -zz -rd def=$(BUILD_DIR)/6_final.def -rd out=runs/ptc_clock_link.png -rd 'nets=clk_link.*' \
	    -r flow/scripts/picture.py
	klayout -zz -rd def=$(REVB_DIR)/6_final.def -rd out=runs/ptc_78b_key_min.png -rd 'nets=.*key_min.*' \
	    -r flow/scripts/picture.py
	klayout -zz -rd def=$(REVB_DIR)/6_final.def -rd out=runs/ptc_78b_spares.png -rd 'nets=spare_.*' \
	    -r flow/scripts/picture.py
	klayout -zz -rd def=$(REVB1_DIR)/6_final.def -rd out=runs/ptc_78b1_stepping.png -rd 'nets=stepping_.*' \
	    -r flow/scripts/picture.py

# continuous integration
ci:
	signoff run signoff/ptc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	signoff run signoff/ptc_78b.toml --only design,bench,coverage,mutants --out build/signoff-ci-b
	signoff run signoff/ptc_78b1.toml --only design,bench,coverage,mutants --out build/signoff-ci-b1
	$(MAKE) model-check fourstate-check
	$(MAKE) ci-flow floorplan-check early

# sign-off
# Every stage from the synthesis on, the 75 MHz sign-off run, the ECO rounds, the 78 MHz run,
# revision B's functional ECO, spare cells and run, revision B1's metal-only change and run, then
# the own checks on the four layouts and the mask list. Each sign-off run goes to the background
# while the next stages are built, with its log beside its folder. A failing verdict does not stop
# what follows, and the target fails at the end.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 6
SIGNOFF_OUT_78 ?= build/signoff/ptc_78
CHECK_DIR_78 ?= build/checks_78
SIGNOFF_OUTS = $(SIGNOFF_OUT) $(SIGNOFF_OUT_78) $(SIGNOFF_OUT_78B) $(SIGNOFF_OUT_78B1)

# $(call signoff_run,CONFIGURATION,FOLDER)
define signoff_run
	{ status=0; signoff run $(1) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(2) > $(2).log 2>&1 || status=$$?; \
	    echo $$status > $(2).status; echo "$(1): $$(tail -n 1 $(2).log)"; } &
endef

signoff: finish
	mkdir -p build/signoff
	rm -f $(addsuffix .status,$(SIGNOFF_OUTS))
	$(call signoff_run,signoff/ptc.toml,$(SIGNOFF_OUT)) \
	$(MAKE) eco; \
	$(call signoff_run,signoff/ptc_78.toml,$(SIGNOFF_OUT_78)) \
	$(MAKE) eco-b; \
	$(call signoff_run,signoff/ptc_78b.toml,$(SIGNOFF_OUT_78B)) \
	$(MAKE) eco-b1; \
	$(call signoff_run,signoff/ptc_78b1.toml,$(SIGNOFF_OUT_78B1)) \
	wait
	$(MAKE) fourstate-check floorplan-check clock-check scan-check paths
	$(MAKE) eco-check floorplan-check-78 clock-check-78 scan-check-78 paths-78
	$(MAKE) eco-check-78b floorplan-check-78b clock-check-78b scan-check-78b paths-78b
	$(MAKE) eco-check-78b1 floorplan-check-78b1 clock-check-78b1 scan-check-78b1 paths-78b1 mask-list
	$(MAKE) hashes antenna-margin
	@exit $$(( $$(cat $(SIGNOFF_OUT).status) || $$(cat $(SIGNOFF_OUT_78).status) || \
	    $$(cat $(SIGNOFF_OUT_78B).status) || $$(cat $(SIGNOFF_OUT_78B1).status) ))

# SHA-256 of the four final databases and layouts, for the run record
hashes:
	sha256sum $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds \
	    $(REVB_DIR)/6_final.odb $(REVB_DIR)/6_final.gds $(REVB1_DIR)/6_final.odb $(REVB1_DIR)/6_final.gds \
	    | tee build/final.sha256

bench:
	signoff run signoff/ptc.toml --only design,bench --out build/signoff-bench

clean:
	rm -rf $(BUILD_DIR) $(VIEW_DIR)
include flow/views.mk

# hand-off views of the three layouts, with every stage and ECO that they need
views:
	$(MAKE) eco-b1
	$(MAKE) handoff
