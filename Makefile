# =============================================================
# Makefile  Stage, check and sign-off targets of tsunami_lct
# =============================================================

TOP   := tsunami_lct
BUILD := build

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Empty keeps the RTL default of the canceller taps.
CANCEL_TAPS ?=

# Mutants join the bench step once the testbench passes.
BENCH_MUTANTS ?= 0

comma := ,
empty :=
space := $(empty) $(empty)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place eqcheck early bench signoff_bench model layout_check checks ci signoff clean FORCE

all: place

# -------------------------------------------------------------
# Sources and checkpoints
# -------------------------------------------------------------

RTL_LIST    := rtl/files.f
RTL_SOURCES := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null | tr -s ' \t' '\n\n' | grep -v '^[-+]' | grep .)
RTL_INPUTS  := $(RTL_LIST) $(RTL_SOURCES) $(wildcard rtl/*.svh rtl/*.vh)
SDC_INPUTS  := $(wildcard constraints/*.sdc)

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     ?= constraints/func.sdc

FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DEF := $(FLOORPLAN_DIR)/$(TOP).def

PLACE_DIR      := $(BUILD)/place
PLACED_DEF     := $(PLACE_DIR)/$(TOP).def
PLACED_NETLIST := $(PLACE_DIR)/$(TOP).v

# The equivalence check and the early sign-off take the last netlist and
# layout that the flow has scripts for.
ifneq ($(wildcard flow/place.tcl),)
EQUIV_NETLIST := $(PLACED_NETLIST)
EARLY_INPUT     := $(PLACED_DEF)
else
EQUIV_NETLIST := $(SYNTH_NETLIST)
EARLY_INPUT     := $(SYNTH_NETLIST)
endif

EQUIV_DIR := $(BUILD)/equiv
SIGNOFF_DIR := $(BUILD)/signoff

include $(sort $(wildcard tools/*.mk))

# -------------------------------------------------------------
# Content stamps
# -------------------------------------------------------------

# $(call content_stamp,STAGE,FILES,WORDS) renews $(BUILD)/STAGE/inputs.sha256
# only when the content of FILES or the WORDS change, so a stage that depends
# on it is redone for a new content and never for a new date alone.
define content_stamp
$(BUILD)/$(1)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new || { rm -f $$@.new; echo "$(1): missing inputs"; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

FORCE:

$(eval $(call content_stamp,synth,$(RTL_INPUTS) $(SDC_INPUTS) $(SYNTH_SDC) $(SYNTH_TOOL_INPUTS),taps=$(CANCEL_TAPS) $(SYNTH_TOOL_WORDS)))
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) $(SDC_INPUTS) $(wildcard flow/*.tcl) tools/tools.mk,$(LAYOUT_TOOL_WORDS)))
$(eval $(call content_stamp,place,$(FLOORPLAN_DEF) $(SDC_INPUTS) $(wildcard flow/*.tcl) tools/tools.mk $(PLACED_CHECK_SCRIPT) tools/check_log.sh,$(LAYOUT_TOOL_WORDS)))
$(eval $(call content_stamp,equiv,$(EQUIV_NETLIST) $(SYNTH_DIR)/reference.v $(EQUIV_TOOL_INPUTS),$(EQUIV_CLOCKS) $(EQUIV_TOOL_WORDS)))
$(eval $(call content_stamp,early,$(EARLY_INPUT) $(SDC_INPUTS) $(wildcard signoff/*.toml),))
$(eval $(call content_stamp,bench,$(RTL_INPUTS) $(wildcard tb/* signoff/* design.json designs/*),mutants=$(BENCH_MUTANTS)))

# -------------------------------------------------------------
# Synthesis
# -------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(synth_recipe)

# -------------------------------------------------------------
# Floorplan and placement
# -------------------------------------------------------------

LAYOUT_ENV = LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(SYNTH_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS)

floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(FLOORPLAN_DIR)/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(call layout_run,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log) > /dev/null
	test -s $@

place: $(PLACE_DIR)/checked

$(PLACED_DEF): $(PLACE_DIR)/inputs.sha256
	rm -f $@ $(PLACED_NETLIST)
	$(LAYOUT_ENV) $(call layout_run,flow/place.tcl,$(PLACE_DIR)/place.log) > /dev/null
	test -s $@ && test -s $(PLACED_NETLIST)

# Unconstrained endpoints, constraints that match nothing, illegal macros
# and open supplies fail the placed design, in every mode that has an SDC.
$(PLACE_DIR)/checked: $(PLACED_DEF)
	rm -f $@
	sh tools/check_log.sh layout $(PLACE_DIR)/place.log
	status=0; \
	for sdc in $(SDC_MODES); do \
	    mode=$$(basename $$sdc .sdc); \
	    CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$$sdc CHECK_REPORT=$(PLACE_DIR)/setup_$$mode.rpt \
	        $(call placed_check,$(PLACED_DEF),$(PLACE_DIR)/check_$$mode.log) > /dev/null || status=1; \
	    sh tools/check_log.sh layout $(PLACE_DIR)/check_$$mode.log || status=1; \
	    grep -E '^FAULT|^  |placed checks' $(PLACE_DIR)/check_$$mode.log | head -30 | sed "s/^/$$mode: /"; \
	done; \
	exit $$status
	touch $@

SDC_MODES := $(wildcard $(addprefix constraints/,func.sdc shift.sdc capture.sdc))

# -------------------------------------------------------------
# Equivalence check
# -------------------------------------------------------------

eqcheck: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	$(equiv_recipe)

# -------------------------------------------------------------
# Sign-off
# -------------------------------------------------------------

early: $(BUILD)/early/pass

$(BUILD)/early/pass: $(BUILD)/early/inputs.sha256
	rm -f $@
	$(call signoff_run,$(SIGNOFF_DIR)/early,--early $(EARLY_INPUT)) > $(BUILD)/early/signoff.log 2>&1 || \
	    { tail -40 $(BUILD)/early/signoff.log; exit 1; }
	tail -1 $(BUILD)/early/signoff.log
	touch $@

BENCH_CHECKS := lock,design,bench$(if $(filter 1,$(BENCH_MUTANTS)),$(comma)mutants)

# The simulator's own bench runs may join this target from tools/, so CI
# names the sign-off part alone.
bench: signoff_bench

signoff_bench: $(BUILD)/bench/pass

$(BUILD)/bench/pass: $(BUILD)/bench/inputs.sha256
	rm -f $@
	$(call signoff_run,$(SIGNOFF_DIR)/bench,--only $(BENCH_CHECKS)) > $(BUILD)/bench/signoff.log 2>&1 || \
	    { tail -40 $(BUILD)/bench/signoff.log; exit 1; }
	tail -1 $(BUILD)/bench/signoff.log
	touch $@

signoff: place
	$(call signoff_run,$(SIGNOFF_DIR)/$(TOP))

# -------------------------------------------------------------
# Own checks
# -------------------------------------------------------------

MODEL_TEST   ?= python3 model/selftest.py
LAYOUT_CHECK ?= python3 flow/check_targets.py

model:
	$(MODEL_TEST)

layout_check: place
	$(LAYOUT_CHECK)

checks: model layout_check occ-sim scan-sim

# -------------------------------------------------------------
# Continuous integration
# -------------------------------------------------------------

# Every step runs, also after a failure, and each failure fails the run.
CI_STEPS := signoff_bench synth floorplan place eqcheck early model layout_check

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; failures="$$failures $$step"; \
	    fi; \
	    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR) $(BUILD)/early $(BUILD)/bench
