# =============================================================
# sim.mk  Testbench builds and runs in Verilator and Poppy
# =============================================================

# Include from the project root: make -f tools/sim.mk bench
# Verilator builds the bench the way sign-off does, with the quiet SRAM
# model that the sign-off configuration names. Poppy runs it in four
# states, which shows unknown values that Verilator hides.

PDK_ROOT     ?= /opt/pdk
SIM_BUILD    ?= build/tb
BENCH_TOP    := tsunami_lct_tb
BENCH_FILES  := tb/lct_bench_pkg.sv tb/tsunami_lct_tb.sv
RTL_FILES     = $(shell cat rtl/files.f)
CELL_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL   := tb/sram_macro_model.v
CELL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
SIM_THREADS  ?= 2

# run list, as the sign-off configuration lists it
BENCH_RUNS   := workload resets crossings ring raster tdd tdd_changes lags search swap relock saturation
SEED         ?= 1
PERIOD_NS    ?= $(GRADE_PERIOD)

# Poppy runs: a short four-state run of every run's start, and one
# from a random start state of the design
POPPY_RUNS   ?= resets ring search
POPPY_SEED   ?= 3
POPPY_STOP_US ?= 150

VERILATOR_BIN := $(SIM_BUILD)/verilator/V$(BENCH_TOP)

# test-mode bench, the sign-off configuration's extra bench
OCC_TOP      := tsunami_lct_occ_tb
OCC_FILES    := tb/lct_bench_pkg.sv tb/tsunami_lct_occ_tb.sv
OCC_BIN      := $(SIM_BUILD)/occ/V$(OCC_TOP)

.PHONY: bench bench-build bench-long bench-four-state bench-poppy bench-poppy-random bench-clean \
        bench-occ bench-occ-poppy

# -----------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------

$(VERILATOR_BIN): $(BENCH_FILES) $(SRAM_MODEL) $(RTL_FILES) rtl/files.f
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  $(CELL_DEFINES) --top-module $(BENCH_TOP) -Mdir $(SIM_BUILD)/verilator -j $(SIM_THREADS) \
	  $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) $(BENCH_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	  || (tail -30 $(SIM_BUILD)/verilator/build.log; exit 1)

bench-build: $(VERILATOR_BIN)

# every run from the project root; a run passes when its last line is BENCH PASS
bench: $(VERILATOR_BIN)
	@mkdir -p $(SIM_BUILD)/logs
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BIN) +test=$$run +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/logs/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/logs/$$run.log | tail -1); \
	  printf '%-12s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# The 5 ms SSB period case takes about 20 ms of simulated time, too long
# for the sign-off run list, so it runs here on its own.
LONG_RUNS    ?= tdd_full

bench-long: $(VERILATOR_BIN)
	@mkdir -p $(SIM_BUILD)/logs
	@status=0; for run in $(LONG_RUNS); do \
	  $(VERILATOR_BIN) +test=$$run +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/logs/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/logs/$$run.log | tail -1); \
	  printf '%-12s %s\n' $$run "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

bench-run-%: $(VERILATOR_BIN)
	$(VERILATOR_BIN) +test=$* +seed=$(SEED) +period_ns=$(PERIOD_NS)

# $(call bench_copy_build,FOLDER) builds the bench in FOLDER/obj on the RTL
# copy that FOLDER/rtl/files.f lists, for the bench's own fault checks, and
# $(call bench_copy_run,FOLDER,TEST,PERIOD,LOG) runs one test of it.
bench_copy_build = mkdir -p $(1)/obj && \
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      $(CELL_DEFINES) --top-module $(BENCH_TOP) -Mdir $(1)/obj -j $(SIM_THREADS) \
      $(CELL_MODELS) $(SRAM_MODEL) $$(cat $(1)/rtl/files.f) $(BENCH_FILES) > $(1)/obj/build.log 2>&1 \
      || { tail -30 $(1)/obj/build.log; exit 1; }

bench_copy_run = $(1)/obj/V$(BENCH_TOP) +test=$(2) +seed=$(SEED) +period_ns=$(3) > $(4) 2>&1

$(OCC_BIN): $(OCC_FILES) $(SRAM_MODEL) $(RTL_FILES) rtl/files.f
	@mkdir -p $(SIM_BUILD)/occ
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  $(CELL_DEFINES) --top-module $(OCC_TOP) -Mdir $(SIM_BUILD)/occ -j $(SIM_THREADS) \
	  $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) $(OCC_FILES) > $(SIM_BUILD)/occ/build.log 2>&1 \
	  || (tail -30 $(SIM_BUILD)/occ/build.log; exit 1)

bench-occ: $(OCC_BIN)
	@$(OCC_BIN) +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/occ/run.log 2>&1; \
	last=$$(grep -v '^- ' $(SIM_BUILD)/occ/run.log | tail -1); \
	printf '%-12s %s\n' occ "$$last"; \
	test "$$last" = "BENCH PASS"

# -----------------------------------------------------------------
# Poppy, four states
# -----------------------------------------------------------------

$(SIM_BUILD)/poppy/files.f: $(BENCH_FILES) rtl/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) $(BENCH_FILES) > $@

bench-poppy: $(SIM_BUILD)/poppy/files.f
	@status=0; for run in $(POPPY_RUNS); do \
	  poppy sim -f $(SIM_BUILD)/poppy/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) \
	    --build-threads $(SIM_THREADS) +test=$$run +seed=$(POPPY_SEED) +period_ns=$(PERIOD_NS) +stop_us=$(POPPY_STOP_US) \
	    > $(SIM_BUILD)/poppy/$$run.log 2>&1 || status=1; \
	  last=$$(grep 'BENCH ' $(SIM_BUILD)/poppy/$$run.log | tail -1); \
	  printf '%-12s %s\n' $$run "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# the name that the Makefile's step lists use
bench-four-state: bench-poppy

bench-poppy-random: $(SIM_BUILD)/poppy/files.f
	poppy sim -f $(SIM_BUILD)/poppy/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) \
	  --build-threads $(SIM_THREADS) --two-state=random:$(POPPY_SEED) --two-state-module tsunami_lct \
	  +test=resets +seed=$(POPPY_SEED) +period_ns=$(PERIOD_NS) +stop_us=$(POPPY_STOP_US) \
	  > $(SIM_BUILD)/poppy/random.log 2>&1; \
	last=$$(grep 'BENCH ' $(SIM_BUILD)/poppy/random.log | tail -1); echo "random start: $$last"; \
	test "$$last" = "BENCH PASS"

$(SIM_BUILD)/poppy/occ_files.f: $(OCC_FILES) rtl/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) $(OCC_FILES) > $@

bench-occ-poppy: $(SIM_BUILD)/poppy/occ_files.f
	poppy sim -f $(SIM_BUILD)/poppy/occ_files.f --top $(OCC_TOP) --seed $(POPPY_SEED) \
	  --build-threads $(SIM_THREADS) +seed=$(POPPY_SEED) +period_ns=$(PERIOD_NS) \
	  > $(SIM_BUILD)/poppy/occ.log 2>&1; \
	last=$$(grep 'BENCH ' $(SIM_BUILD)/poppy/occ.log | tail -1); echo "occ: $$last"; \
	test "$$last" = "BENCH PASS"

bench-clean:
	rm -rf $(SIM_BUILD)
