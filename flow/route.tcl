# =============================================================
# route.tcl  Global and detailed routing, antennas and fill
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] queries.tcl]

read_def [file join $cts_dir $design.def]
set spare_count [hold_spare_cells]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
file mkdir $route_dir

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------

# Every port that switches meets a buffer first. An input that reaches
# logic gets a buffer ahead of all its loads, and an output driven by logic
# or shared with other loads gets one of its own. The port keeps its net,
# because a net that keeps the port's name after the port has moved off it
# is written out as a second driver of the port.
proc buffer_like {master} {
  return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|diode)} [$master getName]]
}

set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set needed 0
  foreach term [$net getITerms] {
    if {![buffer_like [[$term getInst] getMaster]]} {
      set needed 1
    }
  }
  if {[$bterm getIoType] == "OUTPUT" && [llength [$net getITerms]] > 1} {
    set needed 1
  }
  if {!$needed} {
    continue
  }
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$label]
  set inner [odb::dbNet_create $block port_net_$label]
  if {[$bterm getIoType] == "INPUT"} {
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend buffered $name
}
puts "Port buffers: [llength $buffered] ([join $buffered {, }])"
source [file join [file dirname [info script]] supplies.tcl]
global_connect
detailed_placement

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

# met1 and met2 keep room for pin access and the rails' vias, which halves
# the detailed route.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $route_dir congestion.rpt]
estimate_parasitics -global_routing
report_clock_slack "Global route, before repair"

# Nets behind the test ports are constant in func mode, so the timer gives
# them no slew, but sign-off holds them to the limit all the same.
global_route -start_incremental
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $slew_margin
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_slack "Global route"

# ------------------------------------------------------------
# Antennas
# ------------------------------------------------------------

repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc [file join $route_dir drc.rpt]

# ------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement

# ------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------

check_spare_cells $spare_count
write_db  [file join $route_dir $design.odb]
write_def [file join $route_dir $design.def]
write_verilog -remove_cells [concat $tap_master $endcap_master $fill_masters] [file join $route_dir $design.v]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

puts "Antennas: [check_antennas -report_file [file join $route_dir antenna.rpt]] nets in violation"
detailed_route -check_only -output_drc [file join $route_dir drc_check.rpt]

foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef [file join $route_dir $design.$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $route_dir $design.$corner.spef]
}
report_clock_slack "Routed"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
