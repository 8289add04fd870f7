# =============================================================
# eco_metal.tcl  Metal-only reconnection of spare cells
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

set metal_start [env_or METAL_ECO_START [file join $final_dir $design.def]]
set metal_edits [env_or METAL_ECO_EDITS ""]
set metal_dir   [env_or METAL_ECO_OUTPUT ""]
if {$metal_edits eq "" || $metal_dir eq ""} {
  error "metal ECO: METAL_ECO_EDITS and METAL_ECO_OUTPUT must be set"
}

read_def $metal_start
set ::clock_tree_built 1
read_sdc [file join $mode_sdc_dir func.sdc]
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $metal_dir

# ------------------------------------------------------------
# Cells before the change
# ------------------------------------------------------------

proc cell_state {inst} {
  list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# ------------------------------------------------------------
# Reconnection
# ------------------------------------------------------------

source $metal_edits

global_route -start_incremental

foreach name $eco_new_nets {
  if {[$block findNet $name] != "NULL"} {
    error "metal ECO: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "metal ECO: no cell $inst_name"
  }
  set term [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$term == "NULL" || $net == "NULL"} {
    error "metal ECO: no pin $inst_name/$pin or net $net_name"
  }
  if {[$term getNet] != "NULL"} {
    $term disconnect
  }
  $term connect $net
}
puts "ECO: [llength $eco_connections] pins reconnected, [llength $eco_new_nets] nets added"

set rerouted 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "metal ECO: no net $name"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# No diode may be added, so antennas are only reported.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc [file join $metal_dir drc.rpt]

# ------------------------------------------------------------
# Cells after the change
# ------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "ECO: cell $name was added"
    incr moved
  } elseif {[dict get $before $name] != [cell_state $inst]} {
    puts "ECO: cell $name changed from [dict get $before $name] to [cell_state $inst]"
    incr moved
  }
}
if {$moved || [dict size $before] != [llength [$block getInsts]]} {
  error "metal ECO: cells were added, removed, moved or changed"
}
puts "ECO: [dict size $before] cells kept in place"

# ------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------

write_def [file join $metal_dir $design.def]
write_verilog -remove_cells [concat $tap_master $endcap_master $fill_masters] [file join $metal_dir $design.v]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

puts "Antennas: [check_antennas -report_file [file join $metal_dir antenna.rpt]] nets in violation"
detailed_route -check_only -output_drc [file join $metal_dir drc_check.rpt]

foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef [file join $metal_dir $design.$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $metal_dir $design.$corner.spef]
}
report_clock_slack "After the metal ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Patched register inputs
foreach connection $eco_connections {
  lassign $connection inst_name pin
  if {$pin ne "D"} {
    continue
  }
  set endpoint [get_pins [string map {[ \\[ ] \\]} $inst_name]/D]
  set line [format "Patched input %s/D:" $inst_name]
  foreach {side corner label} {max slow setup min fast hold} {
    set paths [find_timing_paths -to $endpoint -path_delay $side -corner $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    append line [format "  %s %s %s" $label $corner $slack]
  }
  puts $line
}
