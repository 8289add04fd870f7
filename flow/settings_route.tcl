# =============================================================
# settings_route.tcl  Settings of the stages after placement
# =============================================================

set cts_dir             [file join $build_root cts]
set route_dir           [file join $build_root route]
set eco_dir             [file join $build_root eco]
set final_dir           [file join $build_root final]

# Corners
set fast_lib            [file join $cell_lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib]
set rc_rules_dir        [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
set slow_rc_rules       [file join $rc_rules_dir rules.openrcx.sky130A.max.calibre]
set fast_rc_rules       [file join $rc_rules_dir rules.openrcx.sky130A.min.calibre]
set sram_gate_area      0.06

# Modes
set mode_sdc_dir        [file join $project_root constraints]
set mode_names          {func shift capture}

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

set cts_buffers         {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer     sky130_fd_sc_hd__clkbuf_16
set cts_max_skew        0.50
set cts_cluster_size    32
set cts_cluster_span    150
set clock_root_cells    {u_occ_core.u_gate.u_cell u_occ_core.u_mux.u_cell u_occ_smp.u_gate.u_cell
                         u_occ_smp.u_mux.u_cell u_cfg_clk_mux.u_cell}
set tree_cell_swaps     {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16
                         sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__buf_8
                         sky130_fd_sc_hd__clkbuf_4  sky130_fd_sc_hd__buf_4}
set swap_clock_ports    {clk_core clk_smp}
set occ_muxes           {u_occ_core.u_mux.u_cell u_occ_smp.u_mux.u_cell}
set occ_mux_cell        sky130_fd_sc_hd__mux2_8
set branch_slew_limit   0.40
set occ_counter_clocks  {u_occ_core clk_core u_occ_smp clk_smp}
set counter_balance_tolerance 0.10
set counter_trim_cells  {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
                         sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}

# Clock trunks, each source with its branch count and the width and height
# of its tap groups in um. Without a height, groups are cut along x alone,
# narrow enough for the builder to serve each with one level of leaves. A
# fourth figure caps the registers of a group, which is tap_sinks
# otherwise. A source with no branches drives its taps through buffers of
# at most direct_root_taps taps each. Branch runs
# are weighed with the clock wire capacitance of setRC.tcl (met3, pF per
# um). With three clk_smp branches the heaviest (13 taps and the gates of
# the decimator and canceller residue, 424 fF) left 0.500 ns at its taps
# at ss, so clk_smp has four.
set trunk_sources       {u_occ_core.u_mux.u_cell   {4 160 0}
                         u_occ_smp.u_mux.u_cell    {4 300 300 100}
                         u_canc.u_coef_gate.u_cell {0 300 300 100}}

# Clock gates hung at the root, each placed trunk_gate_offset um east of
# the mux that then drives it
set trunk_hung_gates    {u_canc.u_coef_gate.u_cell u_occ_smp.u_mux.u_cell}
set trunk_gate_offset   10

# Functional clock gates beside the taps, at the strongest size
set leaf_gate_cell      sky130_fd_sc_hd__sdlclkp_4
set gate_leaf_cell      sky130_fd_sc_hd__buf_16
set gate_leaf_sinks     48
set gate_leaf_span      300
set gate_split_sinks    20
set gate_split_span     120
set gate_leaf_offset    8
set gate_reach          200
set gate_leaf_reach     60

# The OCC mux drives one root a branch. Three clkinv_16 roots (38 fF each)
# held the clk_smp mux at 0.50 ns at ss and its tree over the insertion
# cap, and clkinv_8 roots halve that load. clk_core's roots drive up to
# 2 mm of trunk, where a clkinv_8 left 0.77 ns of slew, so they stay
# clkinv_16.
set trunk_root_cell     sky130_fd_sc_hd__clkinv_16
set trunk_root_cells    {u_occ_smp.u_mux.u_cell sky130_fd_sc_hd__clkinv_8}
set trunk_branch_cell   sky130_fd_sc_hd__clkinv_16
set trunk_direct_root_cell sky130_fd_sc_hd__buf_16
set direct_root_taps    3
set trunk_tap_cell      sky130_fd_sc_hd__buf_16

# A branch farther than this from its mux, in um of x and y, has its root
# at the middle of its trunk, and two feed buffers beside the mux drive
# the far and the near roots
set trunk_repeat_length 1500
set trunk_feed_cell     sky130_fd_sc_hd__clkbuf_16
set trunk_wire_cap      0.000215
set tap_sinks           150
set tap_fanout          14
set trunk_rule          clock_trunk

# scan_clk balance across the three muxes
# clkbuf cells pass both edges alike. The delay buffers that served before
# passed the falling edge up to 0.35 ns early against func mode, so the
# SRAM clock pins, which take the falling edge, moved within the clk_core
# tree between the modes and no balance could serve both.
set scan_clock_port     scan_clk
set scan_mux_clocks     {u_occ_smp.u_mux.u_cell clk_smp u_occ_core.u_mux.u_cell clk_core u_cfg_clk_mux.u_cell clk_cfg}
set scan_delay_cells    {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set scan_delay_limit    24
set scan_balance_tolerance 0.15

# Targets, per domain, SRAM clock pins and controllers included, from the
# clock pin and with the late derate on every cell and net
set skew_target         0.60
set insertion_target    {clk_core 3.5 clk_smp 3.0}
set clock_derate        1.05

# Ports held by func mode's case analysis, freed while slew is repaired
set test_ports          {test_mode scan_en scan_in*}
set clock_ports         {clk_core clk_smp clk_cfg scan_clk}
set port_buffer_cell    sky130_fd_sc_hd__buf_4
set slew_margin         10

# Repair after the tree
set setup_margin        0.05

# Test-mode bounds of the reset pins and scan_en, and the margin the ECO
# keeps on them. In shift mode the resets are bounded by scan_clk's held
# inputs (constraints/shift.sdc); in capture mode by one clk_core cycle
# and scan_en by one clk_core period less 0.2 ns (constraints/crossings.sdc
# and capture.sdc), which constraints/grade.sdc gives for the grade built.
source [file join $project_root constraints grade.sdc]
set reset_ports         {rst_core_n rst_smp_n rst_cfg_n}
set reset_bound_shift   10.0
set reset_bound_capture $core_cycle_bound
set scan_enable_bound   $core_settle_bound
set test_port_margin    1.6
set hold_margin         0.10

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# Share of each layer's tracks kept from global routing
set layer_adjustments   {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set antenna_margin      30
set diode_master        sky130_fd_sc_hd__diode_2
set fill_masters        {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_masters       {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}
