# =============================================================
# netlist_sim.mk  Poppy runs of the OCC and scan netlist benches
# =============================================================

# make occ-sim OCC_NETLIST=FILE, make scan-sim SCAN_NETLIST=FILE SCAN_CHAINS=FILE
# Both default to the last netlist that the flow has scripts for, as the
# equivalence check does, and to the chain list that the stitch writes.

OCC_NETLIST         ?= $(EQUIV_NETLIST)
SCAN_NETLIST        ?= $(EQUIV_NETLIST)
SCAN_CHAINS         ?= $(PLACE_DIR)/scan_chains.txt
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
SCAN_CHAIN_COUNT := 8

# log name from the stage folder of the netlist (synth, place, route)
netlist_stage = $(notdir $(patsubst %/,%,$(dir $(1))))

.PHONY: occ-sim scan-sim occ-sim-mutant scan-sim-mutant

# The placed netlist and the chain list come with the placed DEF.
$(PLACED_NETLIST) $(PLACE_DIR)/scan_chains.txt: $(PLACED_DEF)

# $(call occ_run,NETLIST,LOG) and $(call scan_run,NETLIST,CHAINS,LOG) leave
# the simulator's exit status in $$status.
occ_run = poppy sim $(NETLIST_SIM_MODELS) $(1) $(OCC_BENCH) --top occ_netlist_tb \
    --build-threads $(NETLIST_SIM_THREADS) --threads $(NETLIST_SIM_THREADS) > $(2) 2>&1; \
    status=$$?

scan_run = poppy sim $(NETLIST_SIM_MODELS) $(1) $(SCAN_BENCH) --top scan_shift_tb \
    --build-threads $(NETLIST_SIM_THREADS) --threads $(NETLIST_SIM_THREADS) \
    +chains=$(2) > $(3) 2>&1; \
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

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_SIM_DIR)
	@log=$(SCAN_SIM_DIR)/$(call netlist_stage,$(SCAN_NETLIST)).log; \
	start=$$(date +%s); \
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$$log); \
	grep -E '^(PASS|FAIL|- |SCAN SHIFT)|error|FATAL' $$log | head -40; \
	echo "scan-sim on $(SCAN_NETLIST): exit $$status in $$(( $$(date +%s) - start )) s, log $$log"; \
	[ $$status -eq 0 ] && ! grep -q '^FAIL' $$log && \
	    [ $$(grep -c '^PASS chain' $$log) -eq $(SCAN_CHAIN_COUNT) ] && \
	    grep -qx 'SCAN SHIFT PASS, $(SCAN_CHAIN_COUNT) chains' $$log

# A copy in which one flop of chain 3 skips the flop ahead of it must fail
# that chain alone.
scan-sim-mutant: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_SIM_DIR)/mutant
	@python3 tests/netlist_mutant.py chain-skip --chains $(SCAN_CHAINS) --chain 3 \
	    $(SCAN_NETLIST) $(SCAN_SIM_DIR)/mutant/tsunami_lct.v
	@log=$(SCAN_SIM_DIR)/mutant.log; \
	$(call scan_run,$(SCAN_SIM_DIR)/mutant/tsunami_lct.v,$(SCAN_CHAINS),$$log); \
	grep -E '^(FAIL|- |SCAN SHIFT)' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL chain 3 ' $$log && \
	    grep -qx 'SCAN SHIFT FAIL, 1 of $(SCAN_CHAIN_COUNT) chains' $$log; then \
	    echo "scan-sim fails on the short chain, log $$log"; \
	else \
	    echo "scan-sim did not fail on the short chain (exit $$status), log $$log"; exit 1; \
	fi
