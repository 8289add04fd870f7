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

# clk_core's period of the grade that the layout is built to, which every
# mode SDC reads (constraints/grade.sdc). One layout serves the 82 MHz
# (12.195 ns) and the 100 MHz (10.0 ns) grades and is built to the faster.
# The checks of one grade set it on their own command lines.
CLK_CORE_PERIOD ?= 10.0
export CLK_CORE_PERIOD
GRADE_WORDS := clk_core_period=$(CLK_CORE_PERIOD)

# The checks of one grade take GRADE and time the layout at its period,
# against that grade's sign-off run. GRADE leaves the layout stages alone.
GRADE ?= 100mhz
GRADE_PERIOD_82mhz  := 12.195
GRADE_PERIOD_100mhz := 10.0
GRADE_SUFFIX_82mhz  :=
GRADE_SUFFIX_100mhz := _100mhz
GRADE_PERIOD := $(GRADE_PERIOD_$(GRADE))
GRADE_SUFFIX := $(GRADE_SUFFIX_$(GRADE))
ifeq ($(GRADE_PERIOD),)
$(error GRADE is 82mhz or 100mhz, not '$(GRADE)')
endif
GRADE_NAME := $(TOP)$(GRADE_SUFFIX)

# Mutants join the bench step once the testbench passes.
BENCH_MUTANTS ?= 1

comma := ,
empty :=
space := $(empty) $(empty)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equiv early bench signoff_bench model layout_check checks ci signoff signoff_full clean FORCE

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

# Scripts of the stages after placement, which the earlier stages never read
ROUTE_SCRIPTS := $(addprefix flow/,settings_route.tcl corners.tcl reports.tcl cts.tcl clock_report.tcl \
                   route.tcl eco.tcl abstract.tcl picture_routed.tcl stream_gds.py \
                   write_sdf.tcl clock_skew_pairs.tcl clock_balance.py)
# Scripts of the hand-off views alone, which no stage reads. The model
# script stays out of the stage stamps, so that a change to it redoes the
# models and not the layout.
VIEW_SCRIPTS  := flow/handoff_arrivals.tcl flow/timing_model.tcl
# The metal-only ECO runs on a finished layout, apart from the stages.
METAL_SCRIPTS := flow/eco_metal.tcl
# The power split and the gating report read a finished layout, apart
# from the stages.
POWER_SCRIPTS := flow/power_split.tcl flow/gating_checks.tcl
# The path report reads any stage, apart from the stages.
REPORT_SCRIPTS := flow/path_report.tcl flow/path_stages.tcl
PLACE_SCRIPTS := $(filter-out $(ROUTE_SCRIPTS) $(VIEW_SCRIPTS) $(METAL_SCRIPTS) $(POWER_SCRIPTS) $(REPORT_SCRIPTS),$(wildcard flow/*.tcl))
ROUTE_INPUTS   = $(ROUTE_SCRIPTS) flow/settings.tcl flow/queries.tcl $(ROUTE_TOOL_INPUTS)

CTS_DIR     := $(BUILD)/cts
CTS_DEF     := $(CTS_DIR)/$(TOP).def
ROUTE_DIR   := $(BUILD)/route
ROUTED_DEF  := $(ROUTE_DIR)/$(TOP).def
ECO_DIR     := $(BUILD)/eco
ECO_DEF     := $(ECO_DIR)/$(TOP).def
FINAL_DIR   := $(BUILD)/final
FINAL_GDS   := $(FINAL_DIR)/$(TOP).gds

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
# The FILES are prerequisites too, so that a stage's inputs are built first
# from a clean checkout. Their dates decide nothing, since the stamp is
# renewed only for a new content.
define content_stamp
$(BUILD)/$(1)/inputs.sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new || { rm -f $$@.new; echo "$(1): missing inputs"; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

FORCE:

$(SYNTH_DIR)/reference.v: $(SYNTH_NETLIST) ;

$(eval $(call content_stamp,synth,$(RTL_INPUTS) $(SDC_INPUTS) $(SYNTH_SDC) $(SYNTH_TOOL_INPUTS),taps=$(CANCEL_TAPS) $(SYNTH_TOOL_WORDS) $(GRADE_WORDS)))
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) $(SDC_INPUTS) $(PLACE_SCRIPTS) tools/tools.mk,$(LAYOUT_TOOL_WORDS) $(GRADE_WORDS)))
$(eval $(call content_stamp,place,$(FLOORPLAN_DEF) $(SDC_INPUTS) $(PLACE_SCRIPTS) tools/tools.mk $(PLACED_CHECK_SCRIPT) tools/check_log.sh,$(LAYOUT_TOOL_WORDS) $(GRADE_WORDS)))
$(eval $(call content_stamp,equiv,$(EQUIV_NETLIST) $(SYNTH_DIR)/reference.v $(EQUIV_TOOL_INPUTS),$(EQUIV_CLOCKS) $(EQUIV_TOOL_WORDS)))
$(eval $(call content_stamp,early,$(EARLY_INPUT) $(SDC_INPUTS) $(wildcard signoff/*.toml),))
$(eval $(call content_stamp,bench,$(RTL_INPUTS) $(wildcard tb/* signoff/* design.json designs/*),mutants=$(BENCH_MUTANTS)))
$(eval $(call content_stamp,cts,$(PLACED_DEF) $(SDC_INPUTS) $(ROUTE_INPUTS),$(LAYOUT_TOOL_WORDS) $(GRADE_WORDS)))
$(eval $(call content_stamp,route,$(CTS_DEF) $(SDC_INPUTS) $(ROUTE_INPUTS),$(LAYOUT_TOOL_WORDS) $(GRADE_WORDS)))
$(eval $(call content_stamp,eco,$(ROUTED_DEF) $(SDC_INPUTS) $(ROUTE_INPUTS),$(LAYOUT_TOOL_WORDS) $(GRADE_WORDS)))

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
# Clock tree, routing and ECO
# -------------------------------------------------------------

.PHONY: cts route eco clock_check gds routed_picture views lef liberty netlist spef sdc \
        handoff_sdc handoff_update handoff_compare

MODE_NAMES := func shift capture
CORNERS    := slow fast
CLOCK_CHECK_DEF ?= $(ECO_DEF)
CLOCK_CHECK_DIR ?= $(ECO_DIR)

# $(call clock_table,DEF,FOLDER) measures skew and insertion of every
# domain in each mode and corner into FOLDER/clock_tree.txt, as built and
# with the late derate, and fails when a derated figure misses its target.
define clock_table
	rm -f $(2)/clock_tree.txt
	printf '%-8s %-5s %-9s %-7s %6s %8s %7s %7s %7s %7s  %s\n' mode corner clock domain sinks \
	    earliest latest derated skew derated verdict > $(2)/clock_tree.txt
	status=0; \
	for mode in $(MODE_NAMES); do \
	    for corner in $(CORNERS); do \
	        REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DEF=$(1) REPORT_TABLE=$(2)/clock_tree.txt \
	            $(call route_run,flow/clock_report.tcl,$(2)/clock_$${mode}_$${corner}.log) > /dev/null || status=1; \
	        grep -h '^FAULT' $(2)/clock_$${mode}_$${corner}.log | head -5; \
	    done; \
	done; \
	cat $(2)/clock_tree.txt; \
	exit $$status
endef

cts: $(CTS_DIR)/checked

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/checked

$(CTS_DEF): $(CTS_DIR)/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(call route_run,flow/cts.tcl,$(CTS_DIR)/cts.log) > /dev/null
	sh tools/check_log.sh layout $(CTS_DIR)/cts.log
	grep -E '^Tree' $(CTS_DIR)/cts.log
	test -s $@

$(CTS_DIR)/checked: $(CTS_DEF) flow/clock_report.tcl
	rm -f $@
	$(call clock_table,$(CTS_DEF),$(CTS_DIR))
	touch $@

# The route starts from the tree whether or not its check passed, so that
# a missed target shows in the routed figures too.
route: $(ROUTED_DEF)

$(ROUTED_DEF): $(ROUTE_DIR)/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(call route_run,flow/route.tcl,$(ROUTE_DIR)/route.log) > /dev/null
	sh tools/check_log.sh layout $(ROUTE_DIR)/route.log
	grep -E '^(Global route|Routed)|^Antennas|GRT-9010|Number of violations' $(ROUTE_DIR)/route.log | tail -12
	test -s $@

eco: $(ECO_DEF)

# The clock balance takes its arrivals from the sign-off's timer, which
# reads scan_clk's leg in shift mode up to 2.3 ns later than the router's,
# and aims 0.08 ns under the specification's 0.6 ns of sink-pair skew, for
# the difference between the router's extraction and the sign-off's (up to
# 0.04 ns a sink). A second round, ahead of the shift pass, serves leaves
# where the first delay buffer fell short.
CLOCK_BALANCE_TARGET := 0.52

# $(call clock_balance,INPUT_DIR,NAME) writes the edits $(ECO_DIR)/NAME.tcl
define clock_balance
	for mode in func shift; do \
	    SKEW_LIBS="$(SKEW_LIBS)" SKEW_LEFS="$(SKEW_LEFS)" SKEW_DEF=$(1)/$(TOP).def \
	    SKEW_SPEF=$(1)/$(TOP).slow.spef SKEW_SDC=constraints/$$mode.sdc \
	    SKEW_TABLE=$(ECO_DIR)/$(2).$$mode.tsv \
	        openroad -no_splash -exit -threads 4 flow/clock_skew_pairs.tcl > $(ECO_DIR)/$(2).$$mode.log 2>&1 || exit 1; \
	done
	python3 flow/clock_balance.py $(ECO_DIR)/$(2).tcl $(ECO_DIR)/$(2).func.tsv $(ECO_DIR)/$(2).shift.tsv \
	    --target $(CLOCK_BALANCE_TARGET) > $(ECO_DIR)/$(2).log
	tail -1 $(ECO_DIR)/$(2).log
endef

# The func pass repairs slew, setup and hold from the routed design, and
# the shift pass then repairs hold in shift mode on its result.
$(ECO_DEF): $(ECO_DIR)/inputs.sha256
	rm -f $@
	mkdir -p $(ECO_DIR)/func
	$(call clock_balance,$(ROUTE_DIR),clock_first)
	ECO_CLOCK_EDITS=$(ECO_DIR)/clock_first.tcl ECO_MODE=func ECO_INPUT=$(ROUTE_DIR) ECO_OUTPUT=$(ECO_DIR)/func \
	    $(call route_run,flow/eco.tcl,$(ECO_DIR)/eco_func.log) > /dev/null
	sh tools/check_log.sh layout $(ECO_DIR)/eco_func.log
	$(call clock_balance,$(ECO_DIR)/func,clock_second)
	mkdir -p $(ECO_DIR)/shift
	ECO_CLOCK_EDITS=$(ECO_DIR)/clock_second.tcl ECO_MODE=shift ECO_INPUT=$(ECO_DIR)/func ECO_OUTPUT=$(ECO_DIR)/shift \
	    $(call route_run,flow/eco.tcl,$(ECO_DIR)/eco_shift.log) > /dev/null
	sh tools/check_log.sh layout $(ECO_DIR)/eco_shift.log
	ECO_MODE=capture ECO_INPUT=$(ECO_DIR)/shift ECO_OUTPUT=$(ECO_DIR) \
	    $(call route_run,flow/eco.tcl,$(ECO_DIR)/eco_capture.log) > /dev/null
	sh tools/check_log.sh layout $(ECO_DIR)/eco_capture.log
	grep -h -E '^(Before|After) the|^ECO:|^Antennas' $(ECO_DIR)/eco_func.log $(ECO_DIR)/eco_shift.log $(ECO_DIR)/eco_capture.log
	test -s $@

clock_check: $(CLOCK_CHECK_DEF)
	@mkdir -p $(CLOCK_CHECK_DIR)
	$(call clock_table,$(CLOCK_CHECK_DEF),$(CLOCK_CHECK_DIR))

# -------------------------------------------------------------
# GDS and hand-off views
# -------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_DIR      := $(PDK_ROOT)/sky130A/libs.ref
SRAM_MASTER  := sky130_sram_1kbyte_1rw1r_32x256_8
ROUTED_PICTURE := doc/routed.png

FINAL_DEF := $(FINAL_DIR)/$(TOP).def

$(FINAL_DEF): $(ECO_DEF)
	@mkdir -p $(@D)
	cp $< $@

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/stream_gds.py
	@mkdir -p $(@D)
	rm -f $@
	python3 flow/stream_gds.py --def $(FINAL_DEF) --top $(TOP) --out $@ \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    --lef $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM_MASTER).lef \
	    --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --gds $(KIT_DIR)/sky130_sram_macros/gds/$(SRAM_MASTER).gds \
	    --macro $(SRAM_MASTER) > $(FINAL_DIR)/stream_gds.log 2>&1 || { tail -20 $(FINAL_DIR)/stream_gds.log; exit 1; }
	tail -1 $(FINAL_DIR)/stream_gds.log

routed_picture: $(ECO_DEF)
	@mkdir -p $(FINAL_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE=$(FINAL_DIR)/routed.png \
	    openroad -no_init -no_splash -exit flow/picture_routed.tcl > $(FINAL_DIR)/picture.log 2>&1 || \
	    { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	magick $(FINAL_DIR)/routed.png -resize 1400x -colors 32 $(ROUTED_PICTURE)
	test -s $(ROUTED_PICTURE)

.PHONY: chains chains_mutant model_compare model_compare_mutant

views: $(FINAL_DEF) gds lef liberty netlist chains spef sdc handoff_sdc_grades

# Hand-off constraints of both grades
.PHONY: handoff_sdc_grades
handoff_sdc_grades:
	$(MAKE) --no-print-directory handoff_sdc GRADE=82mhz
	$(MAKE) --no-print-directory handoff_sdc GRADE=100mhz

lef: $(FINAL_DIR)/$(TOP).lef

$(FINAL_DIR)/$(TOP).lef: $(ECO_DEF) flow/abstract.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call route_run,flow/abstract.tcl,$(FINAL_DIR)/abstract.log) > /dev/null
	test -s $@

# Timing models in func and shift, each corner and mode in a session of its
# own. Capture needs none, because its pulses take the func clock paths at
# the func periods and the tester holds every other port.
MODEL_MODES   := func shift
MODEL_SDC_DIR := $(FINAL_DIR)/model_sdc
MODELS        := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),$(FINAL_DIR)/$(TOP)_$(mode)_$(corner).lib))

liberty: $(MODELS)

# The models are timed from copies of the mode SDCs without port drivers.
$(MODEL_SDC_DIR)/common.sdc: $(SDC_INPUTS)
	@mkdir -p $(@D)
	cp $(SDC_INPUTS) $(@D)/
	grep -v '^set_driving_cell' constraints/common.sdc > $@
	! grep -q set_driving_cell $(@D)/*.sdc

$(FINAL_DIR)/$(TOP)_%.lib: $(ECO_DEF) flow/timing_model.tcl $(MODEL_SDC_DIR)/common.sdc
	rm -f $@
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_SDC_DIR=$(MODEL_SDC_DIR) \
	    $(call route_run,flow/timing_model.tcl,$(FINAL_DIR)/timing_model_$*.log) > /dev/null
	sh tools/check_log.sh layout $(FINAL_DIR)/timing_model_$*.log
	test -s $@

# Each model's port arcs against flat timing of the routed block in the same
# mode and corner. The run fails where a model is optimistic by more than
# MODEL_TOLERANCE ns.
MODEL_COMPARE_DIR     := $(BUILD)/model_compare
MODEL_TOLERANCE       ?= 0.010
MODEL_COMPARE_THREADS ?= 4

model_compare: $(MODEL_COMPARE_DIR)/compare.txt

SPEF_VIEWS := $(foreach corner,$(CORNERS),$(FINAL_DIR)/$(TOP).$(corner).spef)

$(MODEL_COMPARE_DIR)/compare.txt: $(MODELS) $(FINAL_DIR)/$(TOP).v $(SPEF_VIEWS) tests/timing/model_arcs.tcl tests/timing/model_compare.py
	@mkdir -p $(@D)
	rm -f $@
	for mode in $(MODEL_MODES); do \
	    for corner in $(CORNERS); do \
	        for view in flat model; do \
	            ARCS_VIEW=$$view ARCS_MODE=$$mode ARCS_CORNER=$$corner ARCS_SDC_DIR=$(MODEL_SDC_DIR) \
	                ARCS_OUTPUT=$(@D)/$${mode}_$${corner}_$$view.tsv \
	                sta -no_init -no_splash -exit -threads $(MODEL_COMPARE_THREADS) tests/timing/model_arcs.tcl \
	                > $(@D)/$${mode}_$${corner}_$$view.log 2>&1 || { tail -20 $(@D)/$${mode}_$${corner}_$$view.log; exit 1; }; \
	        done; \
	    done; \
	done
	python3 tests/timing/model_compare.py --folder $(@D) --modes $(MODEL_MODES) --corners $(CORNERS) \
	    --tolerance $(MODEL_TOLERANCE) --output $@.new
	mv $@.new $@

# The comparison must fail on a copy of its arcs in which the func model at
# ss is made 0.1 ns more optimistic at one input and lacks a hold arc at
# another. The shifted arc keeps the difference it had within the
# tolerance, so its fault reads 0.090 to 0.110 ns.
MODEL_MUTANT_DIR := $(MODEL_COMPARE_DIR)/mutant

model_compare_mutant: $(MODEL_COMPARE_DIR)/compare.txt
	@rm -rf $(MODEL_MUTANT_DIR)
	@mkdir -p $(MODEL_MUTANT_DIR)
	@cp $(MODEL_COMPARE_DIR)/*.tsv $(MODEL_MUTANT_DIR)/
	@awk -F '\t' -v OFS='\t' '$$1 == "rx_i[0]" && $$3 == "setup" { $$5 = sprintf("%.4f", $$5 - 0.1) } \
	    !($$1 == "cfg_sdi" && $$3 == "hold" && $$4 == "rise") { print }' \
	    $(MODEL_COMPARE_DIR)/func_slow_model.tsv > $(MODEL_MUTANT_DIR)/func_slow_model.tsv
	@if python3 tests/timing/model_compare.py --folder $(MODEL_MUTANT_DIR) --modes $(MODEL_MODES) \
	    --corners $(CORNERS) --tolerance $(MODEL_TOLERANCE) --output $(MODEL_MUTANT_DIR)/compare.txt \
	    > /dev/null; then \
	    echo "model compare did not fail on the faulty arcs"; exit 1; \
	fi; \
	grep -E '^FAULT|^model compare' $(MODEL_MUTANT_DIR)/compare.txt; \
	if grep -Eq '^FAULT .*optimistic by 0\.(09[0-9]|10[0-9]|110) ns on the setup arc of rx_i\[0\]' $(MODEL_MUTANT_DIR)/compare.txt && \
	    grep -q '^FAULT .*no hold arc of cfg_sdi' $(MODEL_MUTANT_DIR)/compare.txt; then \
	    echo "model compare fails on the faulty arcs"; \
	else \
	    echo "model compare failed, but not on both faulty arcs"; exit 1; \
	fi

# The bench's sweep time checks, the open sweep check among them, must fail
# on a copy of the RTL whose sweep starts at h + 440 instead of h + 184, its sweep start check on one that
# starts at h + 192, its sweep span and lag step checks on one that starts
# at h + 166, whose lags wait for the writer at 10.0 ns, and its decimation phase check on a
# copy whose span and window hits come 16 under pss_threshold, where the
# SSB peaks between 424 and 440 at some decimation phases.
.PHONY: bench-late-sweep bench-low-threshold

BENCH_FAULT_DIR := $(BUILD)/bench_faults

bench-late-sweep: $(RTL_INPUTS) $(BENCH_FILES) tests/bench_mutant.py
	@rm -rf $(BENCH_FAULT_DIR)/late_sweep
	@python3 tests/bench_mutant.py late-sweep --rtl $(RTL_LIST) --output $(BENCH_FAULT_DIR)/late_sweep/rtl
	@$(call bench_copy_build,$(BENCH_FAULT_DIR)/late_sweep)
	@log=$(BENCH_FAULT_DIR)/late_sweep/raster.log; \
	$(call bench_copy_run,$(BENCH_FAULT_DIR)/late_sweep,raster,$(GRADE_PERIOD),$$log); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	grep '^ERROR' $$log | head -4; echo "$$last"; \
	if echo "$$last" | grep -q '^BENCH FAIL sweep of h [0-9]* gave no lag 127 within the .* ns of 184 sample periods and 128 slots after its sts_ssb_event' && \
	    grep -q '^ERROR .*: sweep of h [0-9]* started .* ns after h + 184 samples and its sts_ssb_event, over the' $$log && \
	    grep -q '^ERROR .*: sweep of h [0-9]* ended .* ns after its sts_ssb_event, over the' $$log && \
	    grep -q '^ERROR .*: sts_loop_valid .* ns after the sts_ssb_event that started its sweep, over the' $$log; then \
	    echo "bench fails its sweep time checks with the sweep start at h + 440, log $$log"; \
	else \
	    echo "bench did not fail its sweep time checks with the sweep start at h + 440, log $$log"; exit 1; \
	fi
	@rm -rf $(BENCH_FAULT_DIR)/slow_sweep
	@python3 tests/bench_mutant.py slow-sweep --rtl $(RTL_LIST) --output $(BENCH_FAULT_DIR)/slow_sweep/rtl
	@$(call bench_copy_build,$(BENCH_FAULT_DIR)/slow_sweep)
	@log=$(BENCH_FAULT_DIR)/slow_sweep/raster.log; \
	$(call bench_copy_run,$(BENCH_FAULT_DIR)/slow_sweep,raster,$(GRADE_PERIOD),$$log); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	grep '^ERROR' $$log | head -2; echo "$$last"; \
	if echo "$$last" | grep -q '^BENCH FAIL sweep of h [0-9]* started .* ns after h + 184 samples and its sts_ssb_event, over the'; then \
	    echo "bench fails its sweep start check with the sweep start at h + 192, log $$log"; \
	else \
	    echo "bench did not fail its sweep start check with the sweep start at h + 192, log $$log"; exit 1; \
	fi
	@rm -rf $(BENCH_FAULT_DIR)/early_sweep
	@python3 tests/bench_mutant.py early-sweep --rtl $(RTL_LIST) --output $(BENCH_FAULT_DIR)/early_sweep/rtl
	@$(call bench_copy_build,$(BENCH_FAULT_DIR)/early_sweep)
	@log=$(BENCH_FAULT_DIR)/early_sweep/raster.log; \
	$(call bench_copy_run,$(BENCH_FAULT_DIR)/early_sweep,raster,10.0,$$log); \
	grep '^ERROR .*: sweep of h [0-9]* \(took\|gave lag\)' $$log | head -3; \
	if grep -q '^ERROR .*: sweep of h [0-9]* took .* ns from lag 0 to lag 127, over the' $$log && \
	    grep -q '^ERROR .*: sweep of h [0-9]* gave lag [0-9]* .* cycles after lag [0-9]*, not one slot' $$log; then \
	    echo "bench fails its sweep span and lag step checks with the sweep start at h + 166 at 10.0 ns, log $$log"; \
	else \
	    echo "bench did not fail its sweep span and lag step checks with the sweep start at h + 166 at 10.0 ns, log $$log"; exit 1; \
	fi

bench-low-threshold: $(RTL_INPUTS) $(BENCH_FILES) tests/bench_mutant.py
	@rm -rf $(BENCH_FAULT_DIR)/low_threshold
	@python3 tests/bench_mutant.py low-threshold --rtl $(RTL_LIST) --output $(BENCH_FAULT_DIR)/low_threshold/rtl
	@$(call bench_copy_build,$(BENCH_FAULT_DIR)/low_threshold)
	@log=$(BENCH_FAULT_DIR)/low_threshold/crossings.log; \
	$(call bench_copy_run,$(BENCH_FAULT_DIR)/low_threshold,crossings,$(GRADE_PERIOD),$$log); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	grep '^ERROR' $$log | head -4; echo "$$last"; \
	if echo "$$last" | grep -q '^BENCH FAIL decimation phase [0-7]: sts_ssb_lock 1, the model gives 0'; then \
	    echo "bench fails its decimation phase check with hits under pss_threshold, log $$log"; \
	else \
	    echo "bench did not fail its decimation phase check with hits under pss_threshold, log $$log"; exit 1; \
	fi

netlist: $(FINAL_DIR)/$(TOP).v

$(FINAL_DIR)/$(TOP).v: $(ECO_DEF)
	@mkdir -p $(@D)
	cp $(ECO_DIR)/$(TOP).v $@

# The chain map is traced from the netlist it describes, so it fails on a
# broken chain.
chains: $(FINAL_DIR)/$(TOP).chains

$(BUILD)/%.chains: $(BUILD)/%.v flow/chain_map.py
	rm -f $@
	python3 flow/chain_map.py $< --top $(TOP) --output $@

# The chain map must fail on copies of the netlist in which chain 3 is cut,
# skips a flop, closes on itself or inverts.
CHAIN_FAULTS     := cut:stops skip:forks loop:loop invert:inverts enable:inverted
CHAIN_MUTANT_DIR := $(BUILD)/chain_mutants

chains_mutant: $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).chains
	@mkdir -p $(CHAIN_MUTANT_DIR)
	@failed=0; \
	for fault in $(CHAIN_FAULTS); do \
	    kind=$${fault%%:*}; word=$${fault#*:}; \
	    python3 tests/netlist_mutant.py chain-$$kind --chains $(FINAL_DIR)/$(TOP).chains --chain 3 \
	        $(FINAL_DIR)/$(TOP).v $(CHAIN_MUTANT_DIR)/$$kind.v; \
	    python3 flow/chain_map.py $(CHAIN_MUTANT_DIR)/$$kind.v --top $(TOP) \
	        --output $(CHAIN_MUTANT_DIR)/$$kind.chains > $(CHAIN_MUTANT_DIR)/$$kind.log 2>&1; \
	    status=$$?; \
	    grep -E "^FAULT .*$$word" $(CHAIN_MUTANT_DIR)/$$kind.log | head -1; \
	    grep '^chain map' $(CHAIN_MUTANT_DIR)/$$kind.log; \
	    if [ $$status -ne 0 ] && [ ! -e $(CHAIN_MUTANT_DIR)/$$kind.chains ] && \
	        grep -q "^FAULT .*$$word" $(CHAIN_MUTANT_DIR)/$$kind.log; then \
	        echo "chain map fails on the $$kind copy"; \
	    else \
	        echo "chain map did not fail on the $$kind copy (exit $$status)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

spef: $(SPEF_VIEWS)

$(FINAL_DIR)/$(TOP).%.spef: $(ECO_DEF)
	@mkdir -p $(@D)
	cp $(ECO_DIR)/$(TOP).$*.spef $@

sdc: $(addprefix $(FINAL_DIR)/sdc/,$(notdir $(SDC_INPUTS)))

$(FINAL_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Stand-alone hand-off constraints, with the helper's results of the mean
# clock arrival written out. Each mode and corner is evaluated in a session
# of its own on the final layout, and a mode whose results differ between
# the corners gets a file per corner.
HANDOFF_WORK    := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_DIR     := $(FINAL_DIR)/sdc/handoff$(GRADE_SUFFIX)
HANDOFF_COMMITTED := constraints/handoff$(GRADE_SUFFIX)
HANDOFF_THREADS ?= 4
HANDOFF_TABLES  := $(foreach mode,$(MODE_NAMES),$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(mode)_$(corner).tsv))

handoff_sdc: $(HANDOFF_DIR)/files.txt

$(HANDOFF_WORK)/%.tsv: $(FINAL_DEF) $(SPEF_VIEWS) $(SDC_INPUTS) flow/handoff_arrivals.tcl
	@mkdir -p $(@D)
	rm -f $@
	CLK_CORE_PERIOD=$(GRADE_PERIOD) \
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_TABLE=$@.new \
	    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_arrivals.tcl \
	    > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	sh tools/check_log.sh layout $(@D)/$*.log
	grep '^handoff_arrivals:' $(@D)/$*.log
	mv $@.new $@

$(HANDOFF_DIR)/files.txt: $(HANDOFF_TABLES) flow/handoff_sdc.py
	rm -rf $(@D)
	mkdir -p $(@D)
	for mode in $(MODE_NAMES); do \
	    python3 flow/handoff_sdc.py --mode $$mode --period $(GRADE_PERIOD) --constraints constraints --layout $(FINAL_DEF) \
	        --spef $(SPEF_VIEWS) --output $(@D) $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$${mode}_$(corner).tsv) || exit 1; \
	done
	cd $(@D) && ls *.sdc > files.txt

# Renews the committed copies from the present build, for a new layout
handoff_update: $(HANDOFF_DIR)/files.txt
	rm -f $(HANDOFF_COMMITTED)/*.sdc
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_DIR)/*.sdc $(HANDOFF_COMMITTED)/
	ls $(HANDOFF_COMMITTED)

# Flat timing of the final layout in each mode and corner, once under the
# project's SDC and once under the hand-off SDC. Every endpoint must keep
# its setup and hold slack, and the committed copies must be those of the
# build. The comparison must then fail on a copy of the func hand-off file
# at ss whose first reference pin is moved to the latest register of its
# clock. Each session takes HANDOFF_COMPARE_THREADS threads, so
# make -j4 HANDOFF_COMPARE_THREADS=1 runs four at a time.
HANDOFF_COMPARE_DIR     := $(BUILD)/handoff_compare$(GRADE_SUFFIX)
HANDOFF_FAULT_DIR       := $(HANDOFF_COMPARE_DIR)/fault
HANDOFF_COMPARE_THREADS ?= 4
HANDOFF_TIMINGS := $(foreach mode,$(MODE_NAMES),$(foreach corner,$(CORNERS),$(foreach set,project handoff,\
                     $(HANDOFF_COMPARE_DIR)/$(mode)_$(corner)_$(set).tsv)))

# $(call handoff_timing,SDC,TABLE,LOG,CORNER,SET)
handoff_timing = CLK_CORE_PERIOD=$(GRADE_PERIOD) TIMING_SDC=$(1) TIMING_TABLE=$(2).new TIMING_CORNER=$(4) TIMING_SET=$(5) \
    openroad -no_init -no_splash -exit -threads $(HANDOFF_COMPARE_THREADS) tests/timing/handoff_timing.tcl \
    > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
    sh tools/check_log.sh layout $(3) && mv $(2).new $(2)

# The hand-off file of a mode and corner, MODE_CORNER.sdc or MODE.sdc
handoff_file = $$(f=$(HANDOFF_DIR)/$(1)_$(2).sdc; [ -e $$f ] || f=$(HANDOFF_DIR)/$(1).sdc; echo $$f)

$(HANDOFF_COMPARE_DIR)/%.tsv: $(FINAL_DEF) $(SPEF_VIEWS) $(SDC_INPUTS) $(HANDOFF_DIR)/files.txt tests/timing/handoff_timing.tcl
	@mkdir -p $(@D)
	rm -f $@
	@set -- $(subst _, ,$*); \
	if [ $$3 = project ]; then sdc=constraints/$$1.sdc; else sdc=$(call handoff_file,$$1,$$2); fi; \
	echo "$* from $$sdc"; \
	$(call handoff_timing,$$sdc,$@,$(@D)/$*.log,$$2,$$3)

$(HANDOFF_FAULT_DIR)/func_slow_handoff.tsv: $(HANDOFF_COMPARE_DIR)/func_slow_handoff.tsv tests/timing/handoff_compare.py
	@mkdir -p $(@D)
	rm -f $@
	python3 tests/timing/handoff_compare.py fault --sdc $(call handoff_file,func,slow) \
	    --table $(HANDOFF_WORK)/func_slow.tsv --output $(@D)/func_slow.sdc
	$(call handoff_timing,$(@D)/func_slow.sdc,$@,$(@D)/func_slow_handoff.log,slow,handoff)

handoff_compare: $(HANDOFF_TIMINGS) $(HANDOFF_FAULT_DIR)/func_slow_handoff.tsv tests/timing/handoff_compare.py
	@status=0; \
	python3 tests/timing/handoff_compare.py compare --folder $(HANDOFF_COMPARE_DIR) --modes $(MODE_NAMES) \
	    --corners $(CORNERS) --output $(HANDOFF_COMPARE_DIR)/compare.txt || status=1; \
	if diff -r -q $(HANDOFF_DIR) $(HANDOFF_COMMITTED) --exclude=files.txt; then \
	    echo "committed hand-off files are those of the build"; \
	else \
	    echo "committed hand-off files differ from the build's: make handoff_update"; status=1; \
	fi; \
	cp $(filter-out %/func_slow_handoff.tsv,$(HANDOFF_TIMINGS)) $(HANDOFF_FAULT_DIR)/; \
	if python3 tests/timing/handoff_compare.py compare --folder $(HANDOFF_FAULT_DIR) --modes $(MODE_NAMES) \
	    --corners $(CORNERS) --output $(HANDOFF_FAULT_DIR)/compare.txt > /dev/null; then \
	    echo "handoff compare did not fail on the faulty copy"; status=1; \
	elif grep -q '^FAULT func ss_100C_1v60: [0-9]* differences' $(HANDOFF_FAULT_DIR)/compare.txt && \
	    [ $$(grep -c '^FAULT' $(HANDOFF_FAULT_DIR)/compare.txt) -eq 1 ]; then \
	    grep -E '^FAULT|^handoff compare' $(HANDOFF_FAULT_DIR)/compare.txt; \
	    echo "handoff compare fails on the faulty copy"; \
	else \
	    grep -E '^FAULT|^handoff compare' $(HANDOFF_FAULT_DIR)/compare.txt; \
	    echo "handoff compare failed on the faulty copy, but not on func at ss alone"; status=1; \
	fi; \
	exit $$status

# -------------------------------------------------------------
# Equivalence check
# -------------------------------------------------------------

equiv: $(EQUIV_DIR)/pass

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

BENCH_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(BENCH_MUTANTS)),$(comma)mutants)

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

# The full sign-off runs on the final layout, and the project's own checks
# on the final netlist. Every step runs, also after a failure.
SIGNOFF_STEPS := signoff_full clock_check layout_check model 82mhz-bench-long 100mhz-bench-long bench-four-state \
                 occ-sim scan-sim occ-sim-mutant scan-sim-mutant chains_mutant model_compare model_compare_mutant \
                 82mhz-occ-sim-timed 100mhz-occ-sim-timed occ-sim-timed-mutant \
                 82mhz-handoff_compare 100mhz-handoff_compare 82mhz-bench-late-sweep 100mhz-bench-late-sweep \
                 bench-low-threshold

# A check of one grade: make 82mhz-handoff_compare
82mhz-%:
	$(MAKE) --no-print-directory $* GRADE=82mhz

100mhz-%:
	$(MAKE) --no-print-directory $* GRADE=100mhz
FINAL_SIM_VARS := OCC_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v

# Both grades run side by side, each into its own folder, and the step
# fails unless both end in PASS or OPEN. Each run times its nine mode and
# corner sessions at once unless SIGNOFF_JOBS bounds its cores; four runs
# at full width on this 47 GB machine ran out of memory.
SIGNOFF_JOBS ?=
signoff_full: views
	@mkdir -p $(SIGNOFF_DIR)/logs
	@$(call signoff_run,$(SIGNOFF_DIR)/$(TOP),$(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))) \
	    > $(SIGNOFF_DIR)/logs/$(TOP).log 2>&1 & first=$$!; \
	signoff run signoff/$(TOP)_100mhz.toml --out $(SIGNOFF_DIR)/$(TOP)_100mhz $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	    > $(SIGNOFF_DIR)/logs/$(TOP)_100mhz.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	for grade in $(TOP) $(TOP)_100mhz; do \
	    grep -E '^(PASS|FAIL|ERROR|OPEN) ' $(SIGNOFF_DIR)/logs/$$grade.log | grep -v '^PASS' | cut -c1-240; \
	    tail -1 $(SIGNOFF_DIR)/logs/$$grade.log; \
	done; \
	exit $$status

signoff: views
	@$(call run_steps,$(SIGNOFF_STEPS),$(FINAL_SIM_VARS))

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
CI_STEPS := signoff_bench synth floorplan place equiv early model layout_check \
            bench-long bench-four-state occ-sim scan-sim bench-late-sweep bench-low-threshold

# $(call run_steps,STEPS,MAKE_VARIABLES) runs each step, counts the steps
# that pass and fail, and fails when any step fails.
define run_steps
passed=0; failed=0; failures=""; \
for step in $(1); do \
    echo "=== $$step"; \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step $(2); then \
        passed=$$((passed + 1)); result=passed; \
    else \
        failed=$$((failed + 1)); result=FAILED; failures="$$failures $$step"; \
    fi; \
    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
done; \
[ -z "$$failures" ] || echo "failed steps:$$failures"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

ci:
	@$(call run_steps,$(CI_STEPS))

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR) $(BUILD)/early $(BUILD)/bench

# -------------------------------------------------------------
# Formal search of the surviving mutants
# -------------------------------------------------------------

# Each survivor's copy of its unit against the RTL from reset, with the
# top's reset cells; a control that the testbench catches must differ.
# It runs outside make signoff, for about an hour.
.PHONY: formal_mutants formal_proofs clock_skew_pairs

# Options of the script, such as time-outs, go in FORMAL_OPTIONS.
FORMAL_OPTIONS ?=

formal_mutants:
	python3 tests/formal/mutant_proofs.py --out $(BUILD)/formal $(FORMAL_OPTIONS)

# k-induction of the paired miters, two solver processes a run
formal_proofs:
	python3 tests/formal/mutant_proofs.py --paired --out $(BUILD)/formal $(FORMAL_OPTIONS)

# Worst sink-pair skew with the OCV derates, in each mode at ss and ff,
# from the sign-off's database and extraction of the routed layout
SKEW_PAIRS_DIR := $(BUILD)/skew_pairs$(GRADE_SUFFIX)
SKEW_RUN       ?= $(SIGNOFF_DIR)/$(GRADE_NAME)
SKEW_CORNERS   := ss_100C_1v60 ff_n40C_1v95
SKEW_CELL_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
SKEW_SRAM_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SKEW_LIBS      := $(SKEW_CELL_LIB)ss_100C_1v60.lib $(SKEW_SRAM_LIB)
SKEW_LEFS      := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                  $(BUILD)/layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

clock_skew_pairs:
	@mkdir -p $(SKEW_PAIRS_DIR)
	@for corner in $(SKEW_CORNERS); do \
	    for mode in $(MODE_NAMES); do \
	        CLK_CORE_PERIOD=$(GRADE_PERIOD) \
	        SKEW_LIBS="$(SKEW_CELL_LIB)$$corner.lib $(SKEW_SRAM_LIB)" SKEW_ODB=$(SKEW_RUN)/layout/final.odb \
	        SKEW_SPEF=$(SKEW_RUN)/parasitics/$$corner.spef SKEW_SDC=constraints/$$mode.sdc \
	        SKEW_TABLE=$(SKEW_PAIRS_DIR)/$$mode.$$corner.tsv \
	            openroad -no_splash -exit -threads 4 flow/clock_skew_pairs.tcl > $(SKEW_PAIRS_DIR)/$$mode.$$corner.log 2>&1 || exit 1; \
	        CLK_CORE_PERIOD=$(GRADE_PERIOD) python3 flow/clock_skew_pairs.py $(SKEW_PAIRS_DIR)/$$mode.$$corner.tsv "$$mode $${corner%%_*}" || exit 1; \
	    done; \
	done

# Setup endpoints under PATHS_SLACK_MAX at ss in func and capture, by unit
# and cause, from a stage's DEF with the placement estimate, or with a
# sign-off extraction given as PATHS_SPEF. It builds none of its inputs.
#   make path_report PATHS_STAGE=place GRADE=100mhz
PATHS_STAGE     ?= place
PATHS_DEF       ?= $(BUILD)/$(PATHS_STAGE)/$(TOP).def
PATHS_SPEF      ?=
PATHS_SLACK_MAX ?= 0.5
PATHS_DIR       ?= $(BUILD)/paths$(GRADE_SUFFIX)/$(PATHS_STAGE)

.PHONY: path_report
path_report:
	@test -s $(PATHS_DEF) || { echo "path report: missing input $(PATHS_DEF)"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	@for mode in func capture; do \
	    CLK_CORE_PERIOD=$(GRADE_PERIOD) PATHS_MODE=$$mode PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) \
	    PATHS_SDC=constraints/$$mode.sdc PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_TABLE=$(PATHS_DIR)/$$mode.tsv \
	    PATHS_LIBS="$(SKEW_LIBS)" PATHS_LEFS="$(SKEW_LEFS)" PATHS_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	        openroad -no_init -no_splash -exit -threads 4 flow/path_report.tcl > $(PATHS_DIR)/$$mode.log 2>&1 || \
	        { tail -5 $(PATHS_DIR)/$$mode.log; exit 1; }; \
	    grep '^path_report:' $(PATHS_DIR)/$$mode.log || exit 1; \
	done
	python3 flow/path_report.py --label "$(GRADE) $(PATHS_STAGE)" --output $(PATHS_DIR)/summary.txt \
	    $(PATHS_DIR)/func.tsv $(PATHS_DIR)/capture.tsv

# One setup path traced through a stage at one corner and mode, with the
# worst path of each group and the spread of the canceller's registers.
# A stage after the tree takes STAGE_PROPAGATED=1, and an extraction
# STAGE_SPEF. STAGE_DEF may name a layout of another build.
#   make path_stages STAGE=cts STAGE_PROPAGATED=1 GRADE=82mhz
STAGE            ?= place
STAGE_DEF        ?= $(BUILD)/$(STAGE)/$(TOP).def
STAGE_SPEF       ?=
STAGE_PROPAGATED ?= 0
STAGE_MODE       ?= func
STAGE_CORNER     ?= ss_100C_1v60
STAGE_FROM       ?= u_canc.tap_product_i\[3\]\[3\]$$_DFF_PP0_/CLK
STAGE_TO         ?= u_canc.residue_wide_i\[18\]$$_DFF_PP0_/D
STAGE_DIR        ?= $(BUILD)/path_stages$(GRADE_SUFFIX)/$(STAGE)

.PHONY: path_stages
path_stages:
	@test -s $(STAGE_DEF) || { echo "path stages: missing input $(STAGE_DEF)"; exit 1; }
	@mkdir -p $(STAGE_DIR)
	@CLK_CORE_PERIOD=$(GRADE_PERIOD) STAGE_DEF=$(STAGE_DEF) STAGE_SPEF=$(STAGE_SPEF) \
	    STAGE_PROPAGATED=$(STAGE_PROPAGATED) STAGE_SDC=constraints/$(STAGE_MODE).sdc \
	    STAGE_FROM='$(STAGE_FROM)' STAGE_TO='$(STAGE_TO)' STAGE_OUT=$(STAGE_DIR) \
	    STAGE_LIBS="$(SKEW_CELL_LIB)$(STAGE_CORNER).lib $(SKEW_SRAM_LIB)" STAGE_LEFS="$(SKEW_LEFS)" \
	    STAGE_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	    openroad -no_init -no_splash -exit -threads 4 flow/path_stages.tcl > $(STAGE_DIR)/path_stages.log 2>&1 || \
	    { tail -5 $(STAGE_DIR)/path_stages.log; exit 1; }
	@grep '^path_stages:' $(STAGE_DIR)/path_stages.log

# Worst setup and hold at the enables of the clock gates, in each mode at
# ss and ff, on the sign-off's database and extraction
GATING_DIR := $(BUILD)/gating_checks$(GRADE_SUFFIX)
GATING_RUN ?= $(SIGNOFF_DIR)/$(GRADE_NAME)

.PHONY: gating_checks
gating_checks:
	@mkdir -p $(GATING_DIR)
	@for corner in $(SKEW_CORNERS); do \
	    for mode in $(MODE_NAMES); do \
	        CLK_CORE_PERIOD=$(GRADE_PERIOD) \
	        GATING_LIBS="$(SKEW_CELL_LIB)$$corner.lib $(SKEW_SRAM_LIB)" GATING_ODB=$(GATING_RUN)/layout/final.odb \
	        GATING_SPEF=$(GATING_RUN)/parasitics/$$corner.spef GATING_SDC=constraints/$$mode.sdc \
	        GATING_LABEL="$(GRADE) $$mode $${corner%%_*}" \
	            openroad -no_splash -exit -threads 4 flow/gating_checks.tcl > $(GATING_DIR)/$$mode.$$corner.log 2>&1 || \
	            { tail -5 $(GATING_DIR)/$$mode.$$corner.log; exit 1; }; \
	        grep '^GATING' $(GATING_DIR)/$$mode.$$corner.log || exit 1; \
	    done; \
	done

# -------------------------------------------------------------
# Metal-only ECO
# -------------------------------------------------------------

# A functional change, given as a patch of rtl/, is synthesized from a copy
# of rtl/ in a folder of its own and laid onto the free spare cells of the
# start layout. No cell is added, removed or moved. The stage stays out of
# make ci and make signoff:
#   make metal_eco METAL_ECO_PATCH=tests/eco/loop_valid.patch METAL_ECO_DIR=build/drill
.PHONY: metal_eco metal_eco_drill metal_eco_fail

METAL_ECO_PATCH ?=
METAL_ECO_DIR   ?= $(BUILD)/metal_eco
METAL_ECO_START ?= $(FINAL_DEF)
METAL_ECO_START_REGISTERS ?= $(SYNTH_DIR)/registers.tsv
METAL_ECO_REACH ?= 600
METAL_ECO_CHECKS := frozen,equiv,slack,drc,lvs,antenna

METAL_START_DEF := $(METAL_ECO_DIR)/start/$(TOP).def
METAL_RTL_LIST  := $(METAL_ECO_DIR)/rtl/files.f
METAL_NETLIST   := $(METAL_ECO_DIR)/synth/$(TOP).v
METAL_EDITS     := $(METAL_ECO_DIR)/patch/edits.tcl
METAL_DEF       := $(METAL_ECO_DIR)/metal/$(TOP).def
METAL_GDS       := $(METAL_ECO_DIR)/final/$(TOP).gds

metal_eco: $(METAL_GDS)

# The start layout and the register record of its synthesis are copied, so
# that the change is judged against the layout it started from.
$(METAL_START_DEF): $(METAL_ECO_START)
	@mkdir -p $(@D)
	cp $(METAL_ECO_START_REGISTERS) $(@D)/registers.tsv
	cp $< $@

$(METAL_RTL_LIST): $(METAL_ECO_PATCH) $(RTL_INPUTS)
	@test -n "$(METAL_ECO_PATCH)" || { echo "metal ECO: METAL_ECO_PATCH names no patch of rtl/"; exit 1; }
	rm -rf $(METAL_ECO_DIR)/rtl
	@mkdir -p $(METAL_ECO_DIR)
	cp -r rtl $(METAL_ECO_DIR)/rtl
	patch -p1 -s -d $(METAL_ECO_DIR) < $(METAL_ECO_PATCH)
	sed 's|^rtl/|$(METAL_ECO_DIR)/rtl/|' $(METAL_RTL_SOURCE) > $@

# The synthesis recipe of the flow, on the patched copy
METAL_RTL_SOURCE := $(RTL_LIST)

$(METAL_NETLIST): SYNTH_DIR     := $(METAL_ECO_DIR)/synth
$(METAL_NETLIST): SYNTH_NETLIST := $(METAL_NETLIST)
$(METAL_NETLIST): RTL_LIST      := $(METAL_RTL_LIST)
$(METAL_NETLIST): SYNTH_THREADS := $(METAL_ECO_THREADS)

$(METAL_NETLIST): $(METAL_RTL_LIST) $(SDC_INPUTS) $(SYNTH_TOOL_INPUTS)
	@mkdir -p $(@D)
	$(synth_recipe)

$(METAL_EDITS): $(METAL_NETLIST) $(METAL_START_DEF) flow/eco_patch.py
	@mkdir -p $(@D)
	rm -f $@
	python3 flow/eco_patch.py --start $(METAL_START_DEF) --start-registers $(METAL_ECO_DIR)/start/registers.tsv \
	    --netlist $(METAL_NETLIST) --registers $(METAL_ECO_DIR)/synth/registers.tsv \
	    --liberty $(CELL_LIB) --liberty $(SRAM_LIB) --reach $(METAL_ECO_REACH) --out $(@D) \
	    > $(@D)/patch.log 2>&1 || { grep -E '^(registers|cut points|patch|free)' $(@D)/patch.log; tail -1 $(@D)/patch.log; exit 1; }
	grep -E '^(registers|cut points|patch|free|spare|metal ECO)' $(@D)/patch.log
	test -s $@

$(METAL_DEF): $(METAL_EDITS) $(METAL_START_DEF) $(METAL_SCRIPTS)
	@mkdir -p $(@D)
	rm -f $@
	METAL_ECO_START=$(METAL_START_DEF) METAL_ECO_EDITS=$(METAL_EDITS) METAL_ECO_OUTPUT=$(@D) \
	    $(call metal_run,flow/eco_metal.tcl,$(@D)/metal.log) > /dev/null
	sh tools/check_log.sh layout $(@D)/metal.log
	grep -E '^ECO:|^Antennas|^After the metal|^Patched|Number of violations' $(@D)/metal.log | tail -14
	test -s $@

$(METAL_GDS): $(METAL_DEF) flow/stream_gds.py
	@mkdir -p $(@D)
	rm -f $@
	cp $(METAL_DEF) $(@D)/$(TOP).def
	python3 flow/stream_gds.py --def $(@D)/$(TOP).def --top $(TOP) --out $@ \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    --lef $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM_MASTER).lef \
	    --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --gds $(KIT_DIR)/sky130_sram_macros/gds/$(SRAM_MASTER).gds \
	    --macro $(SRAM_MASTER) > $(@D)/stream_gds.log 2>&1 || { tail -20 $(@D)/stream_gds.log; exit 1; }
	tail -1 $(@D)/stream_gds.log

# The drill lays tests/eco/loop_valid.patch onto the final layout, and its
# own sign-off configuration, which names build/drill, judges the result.
METAL_DRILL_DIR := $(BUILD)/drill

metal_eco_drill:
	$(MAKE) --no-print-directory metal_eco METAL_ECO_PATCH=tests/eco/loop_valid.patch METAL_ECO_DIR=$(METAL_DRILL_DIR)
	signoff run signoff/$(TOP)_drill.toml --only $(METAL_ECO_CHECKS) --out $(METAL_DRILL_DIR)/signoff \
	    $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	    > $(METAL_DRILL_DIR)/signoff.log 2>&1 || { tail -40 $(METAL_DRILL_DIR)/signoff.log; exit 1; }
	tail -1 $(METAL_DRILL_DIR)/signoff.log

# The stage must stop with one plain message on a change that needs a
# flip-flop with an asynchronous set, a kind that no spare provides.
METAL_FAIL_DIR := $(BUILD)/metal_eco_fail

metal_eco_fail:
	@rm -rf $(METAL_FAIL_DIR)
	@mkdir -p $(METAL_FAIL_DIR)
	@if $(MAKE) --no-print-directory metal_eco METAL_ECO_PATCH=tests/eco/loop_wait.patch \
	    METAL_ECO_DIR=$(METAL_FAIL_DIR) > $(METAL_FAIL_DIR)/make.log 2>&1; then \
	    echo "metal ECO did not fail on tests/eco/loop_wait.patch"; exit 1; \
	fi; \
	tail -1 $(METAL_FAIL_DIR)/patch/patch.log; \
	if grep -q '^metal ECO failed: .*no spare kind provides it' $(METAL_FAIL_DIR)/patch/patch.log && \
	    [ ! -e $(METAL_FAIL_DIR)/patch/edits.tcl ]; then \
	    echo "metal ECO fails on a change beyond the spare kinds"; \
	else \
	    echo "metal ECO failed, but not on the missing spare kind"; exit 1; \
	fi

# -------------------------------------------------------------
# Power split
# -------------------------------------------------------------

.PHONY: power_split power_split_bad_input

# Power of a finished layout by unit, clock domain and register group, at
# the workload activity and tt extraction of a sign-off run. It builds
# none of its inputs and stops when one is missing.
SIGNOFF_RUN     ?= $(SIGNOFF_DIR)/$(GRADE_NAME)
SPLIT_NETLIST   ?= $(FINAL_DIR)/$(TOP).v
SPLIT_DEF       ?= $(FINAL_DEF)
SPLIT_SPEF      ?= $(SIGNOFF_RUN)/parasitics/tt_025C_1v80.spef
SPLIT_ACTIVITY  ?= $(SIGNOFF_RUN)/activity/activity.tcl
SPLIT_REPORT    ?= $(SIGNOFF_RUN)/report.json
# A split of the same layout at another grade, whose agreement with its
# sign-off stands in where the report holds no power
SPLIT_CALIBRATION ?=
POWER_SPLIT_DIR ?= $(BUILD)/power_split$(GRADE_SUFFIX)
POWER_SPLIT_SOURCE ?= $(space)on $(SPLIT_DEF) and $(SIGNOFF_RUN)

# $(call power_split_run,ACTIVITY,FOLDER)
define power_split_run
	@for input in $(SPLIT_NETLIST) $(SPLIT_DEF) $(SPLIT_SPEF) $(1) $(SPLIT_REPORT); do \
	    test -s $$input || { echo "power split: missing input $$input"; exit 1; }; \
	done
	@mkdir -p $(2)/tables
	rm -f $(2)/tables/*.tsv $(2)/*.tsv $(2)/summary.txt
	CLK_CORE_PERIOD=$(GRADE_PERIOD) SPLIT_DEF=$(SPLIT_DEF) SPLIT_SPEF=$(SPLIT_SPEF) SPLIT_ACTIVITY=$(1) SPLIT_OUTPUT=$(2)/tables \
	    openroad -no_splash -exit -threads 1 flow/power_split.tcl > $(2)/power_split.log 2>&1 || \
	    { tail -20 $(2)/power_split.log; exit 1; }
	grep -E '^(Activity file|Pins annotated|Input ports|Activity names|Second pass)' $(2)/power_split.log
	python3 flow/power_split.py --tables $(2)/tables --netlist $(SPLIT_NETLIST) --report $(SPLIT_REPORT) \
	    --output $(2) --source "$(POWER_SPLIT_SOURCE)" $(if $(SPLIT_CALIBRATION),--calibration $(SPLIT_CALIBRATION))
endef

power_split:
	$(call power_split_run,$(SPLIT_ACTIVITY),$(POWER_SPLIT_DIR))

# The split must fail its agreement with the sign-off's logic power on a
# copy of the activity with every transition rate halved.
SPLIT_BAD_DIR := $(POWER_SPLIT_DIR)/bad_input

power_split_bad_input:
	@rm -rf $(SPLIT_BAD_DIR)
	@mkdir -p $(SPLIT_BAD_DIR)
	@test -s $(SPLIT_ACTIVITY) || { echo "power split: missing input $(SPLIT_ACTIVITY)"; exit 1; }
	awk '/^set "::so::activity/ { sub(/\{[^ ]+/, "{" substr($$3, 2) / 2) } { print }' \
	    $(SPLIT_ACTIVITY) > $(SPLIT_BAD_DIR)/activity.tcl
	@if $(MAKE) --no-print-directory power_split SPLIT_ACTIVITY=$(SPLIT_BAD_DIR)/activity.tcl \
	    POWER_SPLIT_DIR=$(SPLIT_BAD_DIR) > $(SPLIT_BAD_DIR)/make.log 2>&1; then \
	    echo "power split did not fail on halved activity"; exit 1; \
	fi; \
	grep '^Logic total' $(SPLIT_BAD_DIR)/make.log; \
	if grep -q '^Logic total .*, outside 2%' $(SPLIT_BAD_DIR)/make.log; then \
	    echo "power split fails on halved activity"; \
	else \
	    echo "power split failed, but not on its agreement"; exit 1; \
	fi

# -------------------------------------------------------------
# Power at the project's own workload activity
# -------------------------------------------------------------

.PHONY: workload_power workload_power_check workload_power_bad_input

# make workload_activity writes the activity of the workload run on the
# final netlist at the grade's period. workload_power splits the power at
# that activity as power_split does, into a folder of its own, and adds
# the SRAM allowance of the grade's limits and the supply current.
WORKLOAD_SPLIT_DIR ?= $(BUILD)/power_split_workload$(GRADE_SUFFIX)
WORKLOAD_CHECKED   ?= $(WORKLOAD_ACTIVITY)
WORKLOAD_SOURCE     = $(space)on $(SPLIT_DEF), $(SPLIT_SPEF) and $(WORKLOAD_CHECKED)

# At 100 MHz the sign-off writes no power, and the split takes the
# agreement of the 82 MHz calibration of the same activity flow.
WORKLOAD_CALIBRATION ?= $(BUILD)/power_split_workload

workload_power:
	@test -s $(WORKLOAD_RECORD) || { echo "workload power: missing record $(WORKLOAD_RECORD)"; exit 1; }
	@grep -E '^(end line|activity):' $(WORKLOAD_RECORD)
	@$(MAKE) --no-print-directory power_split SPLIT_ACTIVITY=$(WORKLOAD_CHECKED) POWER_SPLIT_DIR=$(WORKLOAD_SPLIT_DIR) \
	    POWER_SPLIT_SOURCE="$(WORKLOAD_SOURCE)" SPLIT_CALIBRATION=$(WORKLOAD_CALIBRATION)
	python3 flow/workload_power.py --split $(WORKLOAD_SPLIT_DIR) --limits signoff/$(GRADE_NAME).limits.toml \
	    --report $(SPLIT_REPORT) --record $(WORKLOAD_RECORD) --output $(WORKLOAD_SPLIT_DIR)/figures.txt

# The calibration at 82 MHz: a passing run, every pin of the layout
# annotated, and the logic power within 2% of the sign-off's.
workload_power_check:
	@grep -qx 'end line: BENCH PASS' $(WORKLOAD_RECORD) 2>/dev/null || \
	    { echo "workload power: $(WORKLOAD_RECORD) holds no passing run"; exit 1; }
	@rm -f $(WORKLOAD_SPLIT_DIR)/power_split.log
	@$(MAKE) --no-print-directory power_split SPLIT_ACTIVITY=$(WORKLOAD_CHECKED) POWER_SPLIT_DIR=$(WORKLOAD_SPLIT_DIR) \
	    POWER_SPLIT_SOURCE="$(WORKLOAD_SOURCE)"; \
	status=$$?; \
	annotated=$$(sed -n 's/^Pins annotated: \([0-9]*\) of \([0-9]*\) .*/\1 \2/p' $(WORKLOAD_SPLIT_DIR)/power_split.log 2>/dev/null); \
	set -- $$annotated; \
	if [ $$# -ne 2 ]; then \
	    echo "workload power: no count of annotated pins in $(WORKLOAD_SPLIT_DIR)/power_split.log"; exit 1; \
	elif [ "$$1" != "$$2" ]; then \
	    echo "workload power: pins annotated $$1 of $$2, not every pin"; exit 1; \
	fi; \
	[ $$status -eq 0 ] || exit $$status; \
	echo "workload power agrees with the sign-off's, with every one of $$2 pins annotated"

# The calibration must fail on two bad copies of the activity: one with
# every transition rate halved, and one without the pins of the router's
# slew buffers, whose activity the timer then propagates through them, so
# that the count of annotated pins alone shows the loss.
WORKLOAD_BAD_DIR := $(WORKLOAD_SPLIT_DIR)/bad_input

workload_power_bad_input:
	@test -s $(WORKLOAD_ACTIVITY) || { echo "workload power: missing input $(WORKLOAD_ACTIVITY)"; exit 1; }
	@rm -rf $(WORKLOAD_BAD_DIR)
	@mkdir -p $(WORKLOAD_BAD_DIR)/halved $(WORKLOAD_BAD_DIR)/no_buffers
	awk '/^set "::so::activity/ { sub(/\{[^ ]+/, "{" substr($$3, 2) / 2) } { print }' \
	    $(WORKLOAD_ACTIVITY) > $(WORKLOAD_BAD_DIR)/halved/activity.tcl
	grep -v '^set "::so::activity(load_slew[0-9]*\.' $(WORKLOAD_ACTIVITY) > $(WORKLOAD_BAD_DIR)/no_buffers/activity.tcl
	@failed=0; \
	for case in halved no_buffers; do \
	    folder=$(WORKLOAD_BAD_DIR)/$$case; \
	    if $(MAKE) --no-print-directory workload_power_check WORKLOAD_CHECKED=$$folder/activity.tcl \
	        WORKLOAD_SPLIT_DIR=$$folder > $$folder/make.log 2>&1; then \
	        echo "workload power check did not fail on the $$case activity"; failed=1; continue; \
	    fi; \
	    grep -E '^(Pins annotated|Logic total)' $$folder/make.log; \
	    case $$case in \
	        halved) pattern='^Logic total .*, outside 2%' ;; \
	        no_buffers) pattern='^workload power: pins annotated [0-9]* of' ;; \
	    esac; \
	    if grep -q "$$pattern" $$folder/make.log; then \
	        echo "workload power check fails on the $$case activity"; \
	    else \
	        echo "workload power check failed on the $$case activity, but not on its own test"; failed=1; \
	    fi; \
	done; \
	exit $$failed
