# =============================================================
# settings.tcl  Layout settings by stage
# =============================================================

set design          tsunami_lct
set project_root    [file normalize [file join [file dirname [info script]] ..]]
set build_root      [file join $project_root build]

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Kit
set platform_dir    [file join $::env(FLOW_HOME) platforms sky130hd]
set cell_lib_dir    [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set sram_dir        [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set sram_master     sky130_sram_1kbyte_1rw1r_32x256_8
set tech_lef        [file join $platform_dir lef sky130_fd_sc_hd.tlef]
set cell_lef        [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
set sram_lef        [file join $sram_dir lef $sram_master.lef]
set slow_lib        [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib]
set sram_lib        [file join $sram_dir lib ${sram_master}_TT_1p8V_25C.lib]
set site_name       unithd
set tap_master      sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master   sky130_fd_sc_hd__decap_3
set power_net       vccd1
set ground_net      vssd1
set dont_use_cells  {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set threads         [env_or LAYOUT_THREADS 4]

# Stage checkpoints
set synth_netlist   [env_or LAYOUT_NETLIST [file join $build_root synth $design.v]]
set func_sdc        [env_or LAYOUT_SDC [file join $project_root constraints func.sdc]]
set floorplan_dir   [file join $build_root floorplan]
set scan_dir        [file join $build_root scan]
set pdn_dir         [file join $build_root pdn]
set place_dir       [file join $build_root place]

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# Outline
set core_utilization    0.45
set die_aspect_min      4.0
set row_height          2.72
set row_step            0.34
set site_width          0.46
set strip_width         10.0

# Macros
# The history rows start at x 200 and stand 60 um apart, so the four
# banks fill the core-domain region to x 2,300.
set bank_x0             200.0
set bank_gap            60.0
set macro_halo          2.0
set gcell_pitch         6.9
set macro_top_offset    {0.8 1.5}

# Regions, x from the west core edge
set region_west         {0 200}
set region_core         {200 2300}
set region_fifo         {2300 2450}
set region_sample       2450
set region_margin       10.0
set west_units          {u_occ_core u_cfg_clk_mux u_ring u_rst_core u_rst_cfg}
set fifo_units          {u_fifo}

# Pins
set pin_layer_horizontal  met3
set pin_layer_vertical    met2
set sts_span              {10 190}
set pin_min_distance      2

# Routing
set signal_layers       met1-met4
set clock_layers        met3-met4

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------

set rail_width          0.48
set strap_width         1.6
set met4_pitch          27.14
set met5_pitch          27.2
set strap_clearance     5.0
set power_sources_file  [file join $project_root signoff $design.power.toml]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

set scan_chains         8
set scan_balance        0.10
set scan_excluded_units {u_occ_core u_occ_smp}
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_strip_width    40.0

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

set place_density       0.60
set clock_roots         {u_occ_core clk_core u_occ_smp clk_smp u_cfg_clk_mux clk_cfg}
set hold_spacing        12.0
set capture_macros      {u_hist.*u_(res|cp)_bank|u_front.*u_delay_ram}
set capture_units       {u_hist|u_front}

# Reset bypass copies, by register and name of the copy
set bypass_copies {
  {^u_ring\.u_smp_alive_sync\.stage\[0\]}  u_ring.u_smp_alive_sync.reset_bypass
}

# Spare cells, about 1% of the logic cells in clusters of 13
set spare_ratio         0.01
set spare_cluster       {inv 2 nand2 2 nor2 2 a21oi 1 o21ai 1 mux2 1 xor2 1 buf 1 dfrtp 2}
set spare_masters {
  inv   sky130_fd_sc_hd__inv_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2  sky130_fd_sc_hd__nor2_2
  a21oi sky130_fd_sc_hd__a21oi_2
  o21ai sky130_fd_sc_hd__o21ai_2
  mux2  sky130_fd_sc_hd__mux2_2
  xor2  sky130_fd_sc_hd__xor2_2
  buf   sky130_fd_sc_hd__buf_2
  dfrtp sky130_fd_sc_hd__dfrtp_1
}
set spare_tie_master    sky130_fd_sc_hd__conb_1

# Clusters by region, each with its domain's clock
set spare_clock_cells {
  core u_occ_core.u_mux.u_cell
  smp  u_occ_smp.u_mux.u_cell
  cfg  u_cfg_clk_mux.u_cell
}
