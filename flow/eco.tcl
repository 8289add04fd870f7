# =============================================================
# eco.tcl  Timing and slew repair on the routed design
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] queries.tcl]

# A pass repairs one mode: func first, from the routed design, then shift
# from the func pass, for hold between the domains that scan_clk reaches
# through different muxes, then capture from the shift pass, for the fall
# of scan_en at every scan enable and clock gate, which no other mode
# bounds.
set eco_mode [env_or ECO_MODE func]
set eco_input [env_or ECO_INPUT $route_dir]
set eco_dir [env_or ECO_OUTPUT $eco_dir]

read_def [file join $eco_input $design.def]
set spare_count [hold_spare_cells]
set ::clock_tree_built 1
read_sdc [file join $mode_sdc_dir $eco_mode.sdc]
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Parasitics of the routed design, from sign-off's extraction when given
set spef_dir [env_or ECO_SPEF_DIR $eco_input]
foreach corner $corners {
  set spef [file join $spef_dir $design.$corner.spef]
  if {![file exists $spef]} {
    set spef [file join $spef_dir $corner.spef]
  }
  read_spef -corner $corner $spef
}
report_clock_slack "Before the $eco_mode ECO"

set block [ord::get_db_block]
file mkdir $eco_dir

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# Places, masters and pin counts are kept, so that the nets of every cell
# that moves, changes or comes new lose their wires and are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

remove_fillers
global_route -start_incremental

# Clock edits of flow/clock_balance.py, ahead of the repair, which then
# times the new tree. Each delay buffer is a copy of its leaf buffer, so
# that the sinks keep the slew that the leaf gave them, and at least of
# drive 2, since a clkbuf_1 copy left the four OCC counter flops 0.2 ps
# over the 150 ps clock slew limit at tt.
proc clock_delay {leaf_name} {
  set block [ord::get_db_block]
  set leaf [$block findInst $leaf_name]
  set net [[$leaf findITerm X] getNet]
  set master [[$leaf getMaster] getName]
  regsub {_1$} $master {_2} master
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
    -buffer_name clock_delay -net_name clock_delay_net
}

set clock_edits [env_or ECO_CLOCK_EDITS ""]
if {$clock_edits ne ""} {
  source $clock_edits
  puts "ECO: clock edits of [file tail $clock_edits] applied"
}

if {$eco_mode == "func"} {
  # Test ports freed for slew repair, as in routing
  unset_case_analysis [get_ports $test_ports]
  repair_design -slew_margin $slew_margin
  foreach port $test_ports {
    set_case_analysis 0 [get_ports $port]
  }
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports $scan_enable_port]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
} else {
  # The func pass repairs slew on the router's extraction of its own input,
  # and its new wires can leave a slew a little over again. Shift mode also
  # bounds the reset and held inputs, whose long test-mode paths the func
  # pass never sees.
  #
  # The reset pins and scan_en reach thousands of registers through trees
  # that placement buffered for slew alone. While the test modes repair,
  # their bounds are tightened by test_port_margin, so that those trees
  # keep a margin of that size at ss; the sign-off times the bounds of
  # constraints/shift.sdc and capture.sdc.
  if {$eco_mode == "capture"} {
    set reset_bound $reset_bound_capture
  } else {
    set reset_bound $reset_bound_shift
  }
  set_max_delay [expr {$reset_bound - $test_port_margin}] -ignore_clock_latency \
    -from [get_ports $reset_ports]
  if {$eco_mode == "capture"} {
    set_max_delay [expr {$scan_enable_bound - $test_port_margin}] -ignore_clock_latency \
      -from [get_ports $scan_enable_port]
  }
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] == "PLACED"
      && [lindex [dict get $before $name] 1] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    if {![$net isSpecial]} {
      dict set touched $name $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc [file join $eco_dir drc.rpt]
filler_placement $fill_masters
source [file join [file dirname [info script]] supplies.tcl]
global_connect
check_placement

# ------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------

check_spare_cells $spare_count
write_db  [file join $eco_dir $design.odb]
write_def [file join $eco_dir $design.def]
write_verilog -remove_cells [concat $tap_master $endcap_master $fill_masters] [file join $eco_dir $design.v]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

puts "Antennas: [check_antennas -report_file [file join $eco_dir antenna.rpt]] nets in violation"
detailed_route -check_only -output_drc [file join $eco_dir drc_check.rpt]

foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef [file join $eco_dir $design.$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $eco_dir $design.$corner.spef]
}
report_clock_slack "After the $eco_mode ECO"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
