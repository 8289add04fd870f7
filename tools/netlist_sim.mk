# =============================================================
# netlist_sim.mk  Poppy runs of the OCC and scan netlist benches
# =============================================================

# make occ-sim OCC_NETLIST=FILE, make scan-sim SCAN_NETLIST=FILE SCAN_CHAINS=FILE
# Both default to the last netlist that the flow has scripts for, as the
# equivalence check does, and the scan bench to the chain map traced from
# the netlist that it runs on. make signoff names the hand-off netlist.

OCC_NETLIST         ?= $(EQUIV_NETLIST)
SCAN_NETLIST        ?= $(EQUIV_NETLIST)
SCAN_CHAINS         ?= $(basename $(SCAN_NETLIST)).chains
NETLIST_SIM_THREADS ?= 2

OCC_SIM_DIR  := $(BUILD)/occ_sim
SCAN_SIM_DIR := $(BUILD)/scan_sim

# Every flop and latch of the kit models takes one time unit and the other
# cells none, so a pulse that the mux switch cuts short keeps its true width.
NETLIST_SIM_MODELS := -DFUNCTIONAL -DUNIT_DELAY=\#1 --timescale 1ns/1ps \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    tb/sram_macro_model.v

OCC_BENCH        := tests/occ/clock_monitor.sv tests/occ/occ_netlist_tb.sv
OCC_SCENARIOS    := 13
SCAN_BENCH       := tests/scan/scan_shift_tb.sv

# log name from the stage folder of the netlist (synth, place, route)
netlist_stage = $(notdir $(patsubst %/,%,$(dir $(1))))

.PHONY: occ-sim scan-sim occ-sim-mutant scan-sim-mutant

# The placed netlist comes with the placed DEF.
$(PLACED_NETLIST): $(PLACED_DEF)

# $(call occ_run,NETLIST,LOG) and $(call scan_run,NETLIST,CHAINS,LOG) leave
# the simulator's exit status in $$status.
occ_run = poppy sim $(NETLIST_SIM_MODELS) $(1) $(OCC_BENCH) --top occ_netlist_tb \
    --build-threads $(NETLIST_SIM_THREADS) --threads $(NETLIST_SIM_THREADS) > $(2) 2>&1; \
    status=$$?

# The bench includes the chain map as SystemVerilog, written into a folder
# of the run's own.
scan_run = include_dir=$$(dirname $(3))/include; mkdir -p $$include_dir && \
    python3 tests/scan/chain_include.py $(2) $$include_dir/chain_map.svh > /dev/null && \
    poppy sim $(NETLIST_SIM_MODELS) -I $$include_dir $(1) $(SCAN_BENCH) --top scan_shift_tb \
    --build-threads $(NETLIST_SIM_THREADS) --threads $(NETLIST_SIM_THREADS) > $(3) 2>&1; \
    status=$$?

# -------------------------------------------------------------
# Clock controllers
# -------------------------------------------------------------

# A run passes on exit 0 with the closing line for every scenario.
occ-sim: $(OCC_NETLIST)
	@mkdir -p $(OCC_SIM_DIR)
	@log=$(OCC_SIM_DIR)/$(call netlist_stage,$(OCC_NETLIST)).log; \
	start=$$(date +%s); \
	$(call occ_run,$(OCC_NETLIST),$$log); \
	grep -E '^(PASS|FAIL|- |OCC NETLIST)|error' $$log | head -80; \
	echo "occ-sim on $(OCC_NETLIST): exit $$status in $$(( $$(date +%s) - start )) s, log $$log"; \
	[ $$status -eq 0 ] && ! grep -q '^FAIL' $$log && \
	    grep -qx 'OCC NETLIST PASS, $(OCC_SCENARIOS) scenarios' $$log

# The same bench on a copy whose OCC gate is always open must fail the
# scenarios of the capture.
occ-sim-mutant: $(OCC_NETLIST)
	@mkdir -p $(OCC_SIM_DIR)/mutant
	@python3 tests/netlist_mutant.py occ-gate-open $(OCC_NETLIST) $(OCC_SIM_DIR)/mutant/tsunami_lct.v
	@log=$(OCC_SIM_DIR)/mutant.log; \
	$(call occ_run,$(OCC_SIM_DIR)/mutant/tsunami_lct.v,$$log); \
	grep -E '^(FAIL|OCC NETLIST)' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL test_dom_sel 01' $$log && \
	    grep -q '^OCC NETLIST FAIL' $$log; then \
	    echo "occ-sim fails with the OCC gate open, log $$log"; \
	else \
	    echo "occ-sim did not fail with the OCC gate open (exit $$status), log $$log"; exit 1; \
	fi

# -------------------------------------------------------------
# Scan chains
# -------------------------------------------------------------

# The count of chains comes from the chain map.
scan_chain_count = $$(grep -c '^chain ' $(SCAN_CHAINS))

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_SIM_DIR)
	@log=$(SCAN_SIM_DIR)/$(call netlist_stage,$(SCAN_NETLIST)).log; \
	chains=$(scan_chain_count); \
	start=$$(date +%s); \
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$$log); \
	grep -E '^(PASS|FAIL|- |SCAN SHIFT)|error|FATAL' $$log | head -40; \
	echo "scan-sim on $(SCAN_NETLIST) with $(SCAN_CHAINS): exit $$status in $$(( $$(date +%s) - start )) s, log $$log"; \
	[ $$status -eq 0 ] && [ $$chains -gt 0 ] && ! grep -q '^FAIL' $$log && \
	    [ $$(grep -c '^PASS chain' $$log) -eq $$chains ] && \
	    grep -qx "SCAN SHIFT PASS, $$chains chains" $$log

# A copy in which one flop of chain 3 skips the flop ahead of it must fail
# that chain alone, run against the map of the intact netlist. So must the
# intact netlist against a map that lists two flops of chain 3 swapped.
scan-sim-mutant: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_SIM_DIR)/mutant $(SCAN_SIM_DIR)/swapped
	@python3 tests/netlist_mutant.py chain-skip --chains $(SCAN_CHAINS) --chain 3 \
	    $(SCAN_NETLIST) $(SCAN_SIM_DIR)/mutant/tsunami_lct.v
	@python3 tests/netlist_mutant.py map-swap --chain 3 $(SCAN_CHAINS) $(SCAN_SIM_DIR)/swapped/tsunami_lct.chains
	@chains=$(scan_chain_count); failed=0; \
	for case in mutant swapped; do \
	    log=$(SCAN_SIM_DIR)/$$case/scan_sim.log; \
	    if [ $$case = mutant ]; then \
	        $(call scan_run,$(SCAN_SIM_DIR)/mutant/tsunami_lct.v,$(SCAN_CHAINS),$$log); \
	    else \
	        $(call scan_run,$(SCAN_NETLIST),$(SCAN_SIM_DIR)/swapped/tsunami_lct.chains,$$log); \
	    fi; \
	    grep -E '^(FAIL|- |SCAN SHIFT)' $$log; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL chain 3 ' $$log && \
	        grep -qx "SCAN SHIFT FAIL, 1 of $$chains chains" $$log; then \
	        echo "scan-sim fails on the $$case chain 3, log $$log"; \
	    else \
	        echo "scan-sim did not fail on the $$case chain 3 (exit $$status), log $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# -------------------------------------------------------------
# Clock controllers with routed delays
# -------------------------------------------------------------

# make occ-sim-timed OCC_TIMED_DIR=FOLDER takes the netlist, DEF and SPEF of
# one routed stage, final by default, and the capture-mode clock tree logs
# of the same layout for the latest sink of each domain.
OCC_TIMED_DIR      ?= $(FINAL_DIR)
OCC_TIMED_CLOCKS   ?= $(CLOCK_CHECK_DIR)
OCC_TIMED_CORNERS  := slow fast
OCC_TIMED_THREADS  ?= 4
OCC_TIMED_PATTERNS := 168

OCC_TIMED_SIM_DIR  := $(BUILD)/occ_timed$(GRADE_SUFFIX)/$(notdir $(OCC_TIMED_DIR))
OCC_TIMED_NETLIST  := $(OCC_TIMED_DIR)/$(TOP).v
OCC_TIMED_BENCH    := tests/occ/clock_monitor.sv tests/occ/occ_timed_tb.sv
OCC_TIMED_SDF      := $(foreach corner,$(OCC_TIMED_CORNERS),$(OCC_TIMED_SIM_DIR)/$(TOP).$(corner).sdf)
SDF_SCRIPTS        := flow/write_sdf.tcl flow/settings.tcl flow/settings_route.tcl flow/corners.tcl \
                      tools/sdf_hooks.tcl

# The kit's timing models, whose specify paths and checks take the SDF.
# The SRAMs keep their model and are timed at their pins.
TIMED_SIM_MODELS := --timescale 1ns/1ps \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    tb/sram_macro_model.v

.PHONY: occ-sim-timed occ-sim-timed-mutant

# One router session a corner writes that corner's SDF.
$(OCC_TIMED_SIM_DIR)/$(TOP).%.sdf: $(OCC_TIMED_DIR)/$(TOP).def $(OCC_TIMED_DIR)/$(TOP).%.spef $(SDF_SCRIPTS)
	@mkdir -p $(@D)
	rm -f $@
	SDF_CORNER=$* SDF_DEF=$(OCC_TIMED_DIR)/$(TOP).def SDF_SPEF=$(OCC_TIMED_DIR)/$(TOP).$*.spef \
	    SDF_FILE=$@ SDF_HOOKS=tools/sdf_hooks.tcl LAYOUT_THREADS=$(OCC_TIMED_THREADS) \
	    laypnr -exit -no_splash -threads $(OCC_TIMED_THREADS) -log $(@D)/sdf_$*.log flow/write_sdf.tcl > /dev/null
	sh tools/check_log.sh layout $(@D)/sdf_$*.log
	test -s $@

# $(call occ_timed_run,NETLIST,CORNER,FOLDER) writes the probes of the
# corner's clock tree log and runs the bench on its SDF into FOLDER, and
# leaves the simulator's exit status in $$status.
occ_timed_run = mkdir -p $(3); rm -f $(3)/run.log $(3)/checks.tsv; \
    python3 tests/occ/occ_probes.py $(OCC_TIMED_CLOCKS)/clock_capture_$(2).log $(1) $(3)/occ_probes.svh \
        > $(3)/probes.log 2>&1; \
    status=$$?; cat $(3)/probes.log; \
    if [ $$status -eq 0 ]; then \
        poppy sim $(TIMED_SIM_MODELS) $(1) $(OCC_TIMED_BENCH) -I $(3) --top occ_timed_tb -D CORE_PERIOD_NS=$(GRADE_PERIOD) \
            -sdf max:occ_timed_tb.dut=$(OCC_TIMED_SIM_DIR)/$(TOP).$(2).sdf -tchk_report $(3)/checks.tsv \
            --build-threads $(OCC_TIMED_THREADS) --threads $(OCC_TIMED_THREADS) > $(3)/run.log 2>&1; \
        status=$$?; \
    fi

# $(call sdf_complete,LOG) is true when every cell, path, wire and check
# of the SDF found its place in the netlist.
sdf_complete = grep -q '(0 not found, 0 CELLTYPE mismatch)' $(1) && \
    grep -qE 'IOPATH ([0-9]+) \(\1 applied\)' $(1) && grep -q ', 0 unresolved)' $(1) && \
    grep -qE 'TIMINGCHECK ([0-9]+) \(\1 applied\)' $(1) && grep -q 'parse errors 0;' $(1)

# scan_en enters the synchronizer and the pulse counter of each OCC
# without a clock, so those flops alone may break a timing check.
OCC_ASYNC_FLOPS := \.u_occ_(core|smp)\.(u_sync\.stage|pulse_count)\[

# A corner passes on exit 0 with the closing line for every pattern, a
# complete annotation and no timing violation outside the OCC flops that
# scan_en reaches without a clock.
occ-sim-timed: $(OCC_TIMED_NETLIST) $(OCC_TIMED_SDF)
	@status_all=0; \
	for corner in $(OCC_TIMED_CORNERS); do \
	    start=$$(date +%s); \
	    folder=$(OCC_TIMED_SIM_DIR)/$$corner; \
	    $(call occ_timed_run,$(OCC_TIMED_NETLIST),$$corner,$$folder); \
	    grep -E '^(FAIL|- |OCC TIMED|core sink|sample sink|cfg sink|clk_|point )|^\[sdf\]|error' \
	        $$folder/run.log | head -80; \
	    others=$$(tail -n +2 $$folder/checks.tsv 2>/dev/null | grep -cvE '$(OCC_ASYNC_FLOPS)'); \
	    echo "timing violations: $$(tail -n +2 $$folder/checks.tsv 2>/dev/null | grep -cE '$(OCC_ASYNC_FLOPS)') at the OCC flops that scan_en reaches, $$others elsewhere"; \
	    echo "occ-sim-timed $$corner on $(OCC_TIMED_NETLIST): exit $$status in $$(( $$(date +%s) - start )) s, log $$folder/run.log"; \
	    if [ $$status -eq 0 ] && ! grep -q '^FAIL' $$folder/run.log && \
	        grep -qx 'OCC TIMED PASS, $(OCC_TIMED_PATTERNS) patterns' $$folder/run.log && \
	        $(call sdf_complete,$$folder/run.log) && [ -f $$folder/checks.tsv ] && [ "$$others" = 0 ]; then \
	        echo "occ-sim-timed $$corner passed"; \
	    else \
	        echo "occ-sim-timed $$corner FAILED"; status_all=1; \
	    fi; \
	done; \
	exit $$status_all

# The same bench at ss on a copy whose core OCC gate is an AND of enable
# and clock, without its latch, must fail the clk_core captures alone.
occ-sim-timed-mutant: $(OCC_TIMED_NETLIST) $(OCC_TIMED_SIM_DIR)/$(TOP).slow.sdf
	@mkdir -p $(OCC_TIMED_SIM_DIR)/mutant
	@python3 tests/netlist_mutant.py occ-latch-bypass $(OCC_TIMED_NETLIST) $(OCC_TIMED_SIM_DIR)/mutant/$(TOP).v
	@folder=$(OCC_TIMED_SIM_DIR)/mutant/slow; \
	$(call occ_timed_run,$(OCC_TIMED_SIM_DIR)/mutant/$(TOP).v,slow,$$folder); \
	grep -E '^(FAIL|OCC TIMED)|runt' $$folder/run.log | head -20; \
	if [ $$status -ne 0 ] && grep -q '^FAIL test_dom_sel 01' $$folder/run.log && \
	    ! grep -qE '^FAIL test_dom_sel (10|00|11)' $$folder/run.log && \
	    grep -q '^OCC TIMED FAIL' $$folder/run.log && grep -q 'runt of' $$folder/run.log && \
	    grep -q 'parse errors 0;' $$folder/run.log; then \
	    echo "occ-sim-timed fails with the core OCC latch bypassed, log $$folder/run.log"; \
	else \
	    echo "occ-sim-timed did not fail with the core OCC latch bypassed (exit $$status), log $$folder/run.log"; exit 1; \
	fi
