# =============================================================
# workload_activity.mk  Poppy run of the workload for activity
# =============================================================

# make workload_activity GRADE=G [WORKLOAD_NETLIST=FILE]
# The testbench's workload run on a netlist, at the grade's clk_core
# period, with the toggles of every net of the design instance written by
# Poppy as SAIF and turned into the activity lines of flow/power_split.tcl.

WORKLOAD_NETLIST   ?= $(FINAL_DIR)/$(TOP).v
WORKLOAD_DIR       ?= $(BUILD)/workload_activity$(GRADE_SUFFIX)
WORKLOAD_ACTIVITY  := $(WORKLOAD_DIR)/activity.tcl
WORKLOAD_RECORD    := $(WORKLOAD_DIR)/run.txt
WORKLOAD_SEED      ?= 1
WORKLOAD_THREADS   ?= 2
WORKLOAD_TIMEOUT_S ?= 3600
WORKLOAD_SCOPE     := tsunami_lct_tb.dut

# The kit's cell models without delays, as the sign-off simulates the
# workload; a flop delay would move the bench's reset checks.
WORKLOAD_MODELS := $(CELL_DEFINES) --timescale 1ns/1ps $(CELL_MODELS) $(SRAM_MODEL)

.PHONY: workload_activity

# The run passes with either end line of the bench, so that a failing
# workload still gives its activity, and fails without one (a crash or
# the time-out). The record names the end line beside the activity.
workload_activity:
	@test -s $(WORKLOAD_NETLIST) || { echo "workload activity: missing netlist $(WORKLOAD_NETLIST)"; exit 1; }
	@rm -rf $(WORKLOAD_DIR)
	@mkdir -p $(WORKLOAD_DIR)
	python3 flow/workload_activity.py probe --netlist $(WORKLOAD_NETLIST) --output $(WORKLOAD_DIR)/netlist.v
	@start=$$(date +%s); \
	timeout $(WORKLOAD_TIMEOUT_S) poppy sim $(WORKLOAD_MODELS) $(WORKLOAD_DIR)/netlist.v \
	    tb/lct_bench_pkg.sv tb/tsunami_lct_tb.sv --top tsunami_lct_tb --seed $(WORKLOAD_SEED) \
	    --threads $(WORKLOAD_THREADS) --build-threads $(WORKLOAD_THREADS) \
	    --activity $(WORKLOAD_DIR)/workload.saif --activity-scope $(WORKLOAD_SCOPE) \
	    +test=workload +seed=$(WORKLOAD_SEED) +period_ns=$(GRADE_PERIOD) > $(WORKLOAD_DIR)/run.log 2>&1; \
	status=$$?; \
	end=$$(grep -E '^BENCH (PASS|FAIL)' $(WORKLOAD_DIR)/run.log | tail -1); \
	{ echo "netlist: $(WORKLOAD_NETLIST)"; \
	  echo "run: +test=workload +seed=$(WORKLOAD_SEED) +period_ns=$(GRADE_PERIOD), Poppy four-state, no cell delays"; \
	  echo "simulator exit: $$status after $$(( $$(date +%s) - start )) s"; \
	  echo "end line: $${end:-none}"; } > $(WORKLOAD_RECORD); \
	grep -E '^(NOTE .*(phase|residues|stopped)|ERROR|BENCH)' $(WORKLOAD_DIR)/run.log | tail -20; \
	if [ -z "$$end" ]; then \
	    cat $(WORKLOAD_RECORD); echo "workload activity: the run ended without its end line, log $(WORKLOAD_DIR)/run.log"; exit 1; \
	fi
	python3 flow/workload_activity.py convert --saif $(WORKLOAD_DIR)/workload.saif --scope $(WORKLOAD_SCOPE) \
	    --netlist $(WORKLOAD_DIR)/netlist.v --output $(WORKLOAD_ACTIVITY) --summary $(WORKLOAD_DIR)/summary.txt
	@cat $(WORKLOAD_DIR)/summary.txt >> $(WORKLOAD_RECORD)
	@case "$$(grep '^end line' $(WORKLOAD_RECORD))" in \
	    "end line: BENCH PASS") echo "activity: of a passing run" >> $(WORKLOAD_RECORD) ;; \
	    *) echo "activity: of a FAILING run, whose end line stands above" >> $(WORKLOAD_RECORD) ;; \
	esac
	@cat $(WORKLOAD_RECORD)
