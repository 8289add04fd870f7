# =============================================================
# sweep_phase.sby  Slot cycles of PSS outputs and sweep starts
# =============================================================

# Run from the project's root, as the file list is.

[options]
mode prove
multiclock on
timeout 900

[engines]
abc pdr

[script]
read_verilog -formal -sv clock_steps.v
read_slang clock_gate.sv clock_gate_cell.sv pss_rom.sv remainder.sv corr_engine.sv timing_est.sv sweep_phase.sv --top sweep_phase
prep -top sweep_phase
setundef -init -zero

[files]
tests/formal/clock_steps.v
tests/formal/clock_gate_cell.sv
tests/formal/sweep_phase.sv
rtl/clock_gate.sv
rtl/pss_rom.sv
rtl/remainder.sv
rtl/corr_engine.sv
rtl/timing_est.sv
