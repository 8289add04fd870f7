# =============================================================
# tools.mk  Tool commands for the stage targets
# =============================================================

SYNTH_THREADS   ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 1500
LAYOUT_THREADS  ?= 4

CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# -------------------------------------------------------------
# Synthesis
# -------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk tools/check_log.sh
SYNTH_TOOL_WORDS := $(shell gatesyn --version 2>&1)

# The reference for the equivalence check leaves the scan outputs out,
# because they are tied low in the RTL and driven by the chains after stitching.
define synth_recipe
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v
	gatesyn $(SYNTH_SCRIPT) top=$(TOP) files=$(RTL_LIST) sdc=$(SYNTH_SDC) \
	    out=$(SYNTH_DIR) taps=$(CANCEL_TAPS) threads=$(SYNTH_THREADS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	gatesyn ref --top $(TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) \
	    $(if $(CANCEL_TAPS),-G CANCEL_TAPS=$(CANCEL_TAPS)) --ignore-assertions \
	    --remove-port scan_out --findings $(SYNTH_DIR)/reference.findings \
	    -o $(SYNTH_DIR)/reference.v -f $(RTL_LIST) \
	    > $(SYNTH_DIR)/reference.log 2>&1 || { tail -30 $(SYNTH_DIR)/reference.log; exit 1; }
	sh tools/check_log.sh synth $(SYNTH_DIR)/synth.log
	grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log
endef

# -------------------------------------------------------------
# Layout
# -------------------------------------------------------------

# $(call layout_run,SCRIPT,LOG)
layout_run = laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1)
LAYOUT_TOOL_WORDS := $(shell laypnr --version 2>&1)

PLACED_CHECK_SCRIPT := tools/placed_checks.tcl

# $(call placed_check,DEF,LOG)
placed_check = laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(PLACED_CHECK_SCRIPT)

# -------------------------------------------------------------
# Equivalence check
# -------------------------------------------------------------

# The netlist benches name the checked netlist by this older name.
EQCHECK_NETLIST = $(EQUIV_NETLIST)

EQUIV_TOOL_INPUTS := tools/tools.mk tools/drop_ports.py
EQUIV_TOOL_WORDS := $(shell eqcheck --version 2>&1)
EQUIV_CLOCKS := clk_core clk_smp clk_cfg scan_clk

# The check refuses a path through a link and inputs in its own folder, so
# it runs in the resolved folder with its inputs in in/. scan_out is taken
# off the netlist copy as it is off the reference. Only exit 0 passes.
define equiv_recipe
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/pass $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	python3 tools/drop_ports.py --top $(TOP) --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: ['$(CELL_LIB)', '$(SRAM_LIB)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log | tail -1; \
	    if [ $$status -ne 0 ]; then tail -20 run.log; echo "equivalence check: exit $$status"; exit 1; fi
	touch $(EQUIV_DIR)/pass
endef

# -------------------------------------------------------------
# Sign-off
# -------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml

# $(call signoff_run,OUT,WORDS)
signoff_run = signoff run $(SIGNOFF_CONFIG) --out $(1) $(2)
