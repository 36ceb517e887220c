# Hand-off views of the final block for the chip team, one folder for each revision

# The rules take the Makefile's settings, so this file is included after them.
$(foreach name,BUILD_DIR ECO_DIR REVB_DIR REVB1_DIR VIEW_DIR MACRO CONSTRAINTS OPENROAD,\
	$(if $(value $(name)),,$(error flow/views.mk: $(name) is not set, include this file after it)))
handoff_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR ?= build/handoff
HANDOFF_DB_75 ?= $(BUILD_DIR)/6_final.odb
HANDOFF_DB_78 ?= $(ECO_DIR)/6_final.odb
HANDOFF_DB_78B ?= $(REVB_DIR)/6_final.odb
HANDOFF_DB_78B1 ?= $(REVB1_DIR)/6_final.odb
HANDOFF_PERIOD_75 = 13.333
HANDOFF_PERIOD_78 = 12.820
HANDOFF_PERIOD_78B = 12.820
HANDOFF_PERIOD_78B1 = 12.820
HANDOFF_TITLE_75 = 75 MHz revision
HANDOFF_TITLE_78 = 78 MHz revision
HANDOFF_TITLE_78B = revision B of the 78 MHz stepping
HANDOFF_TITLE_78B1 = revision B1 of the 78 MHz stepping
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SUPPLY_ss_100C_1v60 = 1.60
HANDOFF_SUPPLY_tt_025C_1v80 = 1.80
HANDOFF_SUPPLY_ff_n40C_1v95 = 1.95
HANDOFF_FILES = ptc.gds ptc.v ptc.pg.v ptc.lef ptc_func.sdc ptc_shift.sdc ptc_func_model.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),ptc_$(corner).spef ptc_$(corner).lib)
HANDOFF_SCRIPTS = flow/scripts/views.tcl flow/ptc/setup.tcl $(wildcard flow/lib/*.tcl)
HANDOFF_MODEL_CHECK = checks/model_check.tcl checks/chip_top.v

# Models as write_timing_model leaves them, and the chip-level checks of the models, are kept
# beside the hand-off folders.
HANDOFF_RAW = $(HANDOFF_DIR)/raw
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks

.PHONY: handoff handoff-75 handoff-78 handoff-78B handoff-78B1

handoff: handoff-75 handoff-78 handoff-78B handoff-78B1 handoff-faults

# one OpenROAD session
# $(call handoff_session,VIEW,REVISION,VARIABLES)
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs/$(notdir $(@D))
	@log=$(HANDOFF_DIR)/logs/$(notdir $(@D))/$(@F).log; \
	echo "$@: running, log in $$log"; \
	start=$$(date +%s); \
	if ! HANDOFF_VIEW=$(1) HANDOFF_DB=$(HANDOFF_DB_$(2)) HANDOFF_OUTPUT=$@ CORE_PERIOD=$(HANDOFF_PERIOD_$(2)) $(3) \
	    $(OPENROAD) flow/scripts/views.tcl > $$log 2>&1; then \
	    tail -n 30 $$log; echo "$@: failed"; exit 1; \
	fi; \
	if [ ! -s $@ ]; then echo "$@: empty"; exit 1; fi; \
	echo "$@: done in $$(( $$(date +%s) - start )) s"
endef

# ports of a Liberty model
# Every port bit that the netlist declares must be a pin of the model.
# $(call handoff_ports,LIBERTY,NETLIST)
define handoff_ports
	@bits=$$(sed -n -e 's/^ *\(input\|output\|inout\) *\[\([0-9]*\):\([0-9]*\)\] *\([A-Za-z_][A-Za-z0-9_]*\) *;$$/\4 \2 \3/p' \
	    -e 's/^ *\(input\|output\|inout\) *\([A-Za-z_][A-Za-z0-9_]*\) *;$$/\2/p' $(2) | \
	    while read name msb lsb; do \
	        if [ -z "$$msb" ]; then echo $$name; continue; fi; \
	        for bit in $$(seq $$(( msb < lsb ? msb : lsb )) $$(( msb > lsb ? msb : lsb ))); do echo "$$name[$$bit]"; done; \
	    done | sort); \
	if [ -z "$$bits" ]; then echo "$(2): no ports declared"; exit 1; fi; \
	if ! grep -Eq '^ *cell *\( *"?ptc"? *\)' $(1); then echo "$(1): no cell ptc"; exit 1; fi; \
	missing=$$(comm -23 <(echo "$$bits") <(sed -n 's/^ *pin *( *"\{0,1\}\([^")]*\)"\{0,1\} *).*/\1/p' $(1) | sort)); \
	if [ -n "$$missing" ]; then echo "$(1): no pin for" $$missing; exit 1; fi; \
	echo "$(1): $$(echo "$$bits" | wc -l) port bits, every one a pin"
endef

# chip-level timing of a model
# sta reads the model with the corner's cells and times it in checks/chip_top.v. The full
# reports go to the log and the slack of each arc to the report.
# $(call handoff_model_check,LIBERTY,CORNER,SDC,LOG)
handoff_model_check = MODEL_LIB=$(1) MODEL_CORNER=$(2) MODEL_SDC=$(3) \
	sta -no_init -no_splash -exit checks/model_check.tcl > $(4) 2>&1

# driving cells out of an SDC
# The timing model keeps every set_driving_cell and counts the cell into each input arc, so the
# model is written from a copy without them. write_sdc gives each port its own line.
# $(call handoff_undriven), with the written SDC as the first prerequisite
define handoff_undriven
	@if ! grep -q '^set_driving_cell ' $<; then echo "$<: no set_driving_cell to remove"; exit 1; fi
	sed '/^set_driving_cell /d' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "$@: a driving cell is left"; exit 1; fi
endef

# file list with sizes and checksums
# $(call handoff_manifest,REVISION)
define handoff_manifest
	@{ echo "ptc hand-off views, $(HANDOFF_TITLE_$(1)), core clock $(HANDOFF_PERIOD_$(1)) ns"; \
	echo "database $(HANDOFF_DB_$(1)) sha256 $$(sha256sum < $(HANDOFF_DB_$(1)) | cut -d' ' -f1)"; \
	echo "layout $(HANDOFF_DB_$(1):.odb=.gds), copied as ptc.gds"; \
	echo; \
	printf '%-24s %12s  %s\n' file bytes sha256; \
	for file in $(HANDOFF_FILES); do \
	    if [ ! -s $(@D)/$$file ]; then echo "$(@D)/$$file: missing or empty" >&2; exit 1; fi; \
	    printf '%-24s %12s  %s\n' $$file $$(stat -c %s $(@D)/$$file) $$(sha256sum < $(@D)/$$file | cut -d' ' -f1); \
	done; } > $@
	@cat $@
endef

# $(call handoff_revision,REVISION,FOLDER,DATABASE)
define handoff_revision
handoff-$(1): $(2)/MANIFEST.txt

$(2)/MANIFEST.txt: $(addprefix $(2)/,$(HANDOFF_FILES)) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/ptc_$(1)/ptc_$(corner).rpt) $(3)
	$$(call handoff_manifest,$(1))

$(2)/ptc.gds: $(3:.odb=.gds) $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
	@if [ ! -s $$@ ]; then echo "$$@: empty"; exit 1; fi

$(2)/ptc.v: $(3) $(HANDOFF_SCRIPTS) $(VIEW_DIR)/$(MACRO).lib
	$$(call handoff_session,verilog,$(1))

$(2)/ptc.pg.v: $(3) $(HANDOFF_SCRIPTS) $(VIEW_DIR)/$(MACRO).lib
	$$(call handoff_session,verilog_pg,$(1))

$(2)/ptc.lef: $(3) $(HANDOFF_SCRIPTS) $(VIEW_DIR)/$(MACRO).lib
	$$(call handoff_session,lef,$(1))

$(2)/ptc_func.sdc $(2)/ptc_shift.sdc: $(2)/ptc_%.sdc: $(3) $(HANDOFF_SCRIPTS) $(CONSTRAINTS) $(VIEW_DIR)/$(MACRO).lib
	$$(call handoff_session,sdc,$(1),HANDOFF_MODE=$$*)

$(2)/ptc_func_model.sdc: $(2)/ptc_func.sdc
	$$(call handoff_undriven)

$(2)/ptc_%.spef: $(3) $(HANDOFF_SCRIPTS) $(VIEW_DIR)/$(MACRO).lib
	$$(call handoff_session,spef,$(1),HANDOFF_CORNER=$$*)

# Make would remove the raw models as intermediate files.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RAW)/ptc_$(1)/ptc_$(corner).lib)

$(HANDOFF_RAW)/ptc_$(1)/ptc_%.lib: $(2)/ptc_%.spef $(2)/ptc_func_model.sdc $(2)/ptc.v $(3) $(HANDOFF_SCRIPTS) \
	    $(VIEW_DIR)/$(MACRO).lib
	$$(call handoff_session,liberty,$(1),HANDOFF_CORNER=$$* HANDOFF_SPEF=$$< HANDOFF_SDC=$(2)/ptc_func_model.sdc)

# write_timing_model gives VPWR and VGND as plain input pins, so they are made pg pins here.
$(2)/ptc_%.lib: $(HANDOFF_RAW)/ptc_$(1)/ptc_%.lib flow/scripts/liberty_supplies.py
	python3 flow/scripts/liberty_supplies.py $$< $$@ --supply $$(HANDOFF_SUPPLY_$$*)
	$$(call handoff_ports,$$@,$(2)/ptc.v)

$(HANDOFF_CHECKS)/ptc_$(1)/ptc_%.rpt: $(2)/ptc_%.lib $(2)/ptc_func.sdc $(HANDOFF_MODEL_CHECK)
	@mkdir -p $$(@D)
	@if ! $$(call handoff_model_check,$$<,$$*,$(2)/ptc_func.sdc,$$(@:.rpt=.log)); then \
	    tail -n 20 $$(@:.rpt=.log); echo "$$<: model check failed"; exit 1; \
	fi
	grep '^model_check:' $$(@:.rpt=.log) > $$@
	@cat $$@
endef

$(eval $(call handoff_revision,75,$(HANDOFF_DIR)/ptc_75,$(HANDOFF_DB_75)))
$(eval $(call handoff_revision,78,$(HANDOFF_DIR)/ptc_78,$(HANDOFF_DB_78)))
$(eval $(call handoff_revision,78B,$(HANDOFF_DIR)/ptc_78b,$(HANDOFF_DB_78B)))
$(eval $(call handoff_revision,78B1,$(HANDOFF_DIR)/ptc_78b1,$(HANDOFF_DB_78B1)))

# bad inputs
# The raw typical model of the 75 MHz revision still has its supplies as signal pins, so the
# model check must fail on it, and for that reason, since a check that cannot run fails too.
# The supply script must refuse the same model without VPWR, cut short, or at another supply.
HANDOFF_RAW_MODEL = $(HANDOFF_RAW)/ptc_75/ptc_tt_025C_1v80.lib
HANDOFF_FAULTS = $(HANDOFF_CHECKS)/faults

.PHONY: handoff-faults

handoff-faults: $(HANDOFF_FAULTS)/raw_model.rpt $(HANDOFF_FAULTS)/supplies.rpt

$(HANDOFF_FAULTS)/raw_model.rpt: $(HANDOFF_RAW_MODEL) $(HANDOFF_DIR)/ptc_75/ptc_func.sdc $(HANDOFF_MODEL_CHECK)
	@mkdir -p $(@D)
	@if $(call handoff_model_check,$<,tt_025C_1v80,$(HANDOFF_DIR)/ptc_75/ptc_func.sdc,$(@:.rpt=.log)); then \
	    echo "$<: model check passed a model with VPWR and VGND as signal pins"; exit 1; \
	fi
	@if ! grep -q '^model_check: FAIL .*VPWR is a pin of direction input' $(@:.rpt=.log); then \
	    tail -n 20 $(@:.rpt=.log); echo "$<: model check failed, but not on the supply pins"; exit 1; \
	fi
	grep '^model_check: FAIL' $(@:.rpt=.log) > $@
	@cat $@
	@echo "model check fails the raw model, as it must"

# $(call handoff_refused,LIBERTY,SUPPLY)
define handoff_refused
	@if python3 flow/scripts/liberty_supplies.py $(1) $(1:.lib=_out.lib) --supply $(2) 2> $(1:.lib=.err); then \
	    echo "$(1): the supply script passed it"; exit 1; \
	fi
	@if [ "$$(wc -l < $(1:.lib=.err))" != 1 ] || ! grep -q '^liberty_supplies.py: ' $(1:.lib=.err); then \
	    cat $(1:.lib=.err); echo "$(1): the supply script failed without a reason of its own"; exit 1; \
	fi
	@cat $(1:.lib=.err) >> $@
endef

$(HANDOFF_FAULTS)/supplies.rpt: $(HANDOFF_RAW_MODEL) flow/scripts/liberty_supplies.py
	@mkdir -p $(@D)
	@: > $@
	sed '/pin("VPWR")/,/}/d' $< > $(@D)/no_power.lib
	head -n 200 $< > $(@D)/truncated.lib
	cp $< $(@D)/other_supply.lib
	$(call handoff_refused,$(@D)/no_power.lib,1.80)
	$(call handoff_refused,$(@D)/truncated.lib,1.80)
	$(call handoff_refused,$(@D)/other_supply.lib,1.60)
	@cat $@
	@echo "supply script refuses the three bad models, as it must"

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(handoff_goal)
