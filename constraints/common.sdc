# =============================================================
# common.sdc  Port drive, loads, derates and slew limit
# =============================================================

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% both ways at
# every corner in place of the 5% of the kit cells.
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram_cell]

# Slew limit
# Liberty limits the SRAM's addr0 and wmask0 to 0.04 ns, the edge of its
# own tables, which no kit cell meets. SDC can't name a macro pin, so the
# whole design is held to 0.5 ns, the SRAM's default for its other pins,
# and those pins are listed in the sign-off configuration.
set_max_transition 0.5 [current_design]
