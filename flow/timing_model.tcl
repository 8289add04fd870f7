# =============================================================
# timing_model.tcl  Liberty model of the block in one mode and corner
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

# One corner a session, so that no corner's clock-to-output leaks into
# another's model.
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] corners.tcl]

set corner [lindex $corners 0]
set mode   $::env(VIEW_MODE)

read_def [file join $eco_dir $design.def]
read_spef [file join $eco_dir $design.$corner.spef]

# The model SDC is a copy of the mode SDC without set_driving_cell, whose
# port driver would otherwise be counted into every arc.
set ::clock_tree_built 1
read_sdc [file join $::env(VIEW_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

# -------------------------------------------------------------
# Slews behind held inputs
# -------------------------------------------------------------

# The router leaves the arc of an input that case analysis holds out of
# the slew at the cell's output, and gives the held net no slew. OpenSTA,
# which times the chip, keeps both. At the enable of the sample OCC gate
# this made the shift model at ss 11 ps optimistic. The outputs behind
# held inputs are therefore timed once more with the case analysis lifted,
# and keep that slew wherever it is the worse one.
set case_objects {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend case_objects [list $port $value]
  }
}
set held_cells [dict create]
foreach pin [get_pins -hierarchical *] {
  set value [sta::pin_case_logic_value $pin]
  if {$value in {0 1}} {
    lappend case_objects [list $pin $value]
  }
  if {[get_property $pin direction] == "input" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set held_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set held_outputs {}
foreach cell [dict keys $held_cells] {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction==output"] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend held_outputs $pin
    }
  }
}

set slew_kinds {max_rise max_fall min_rise min_fall}
set held_slews {}
foreach pin $held_outputs {
  set slews {}
  foreach kind $slew_kinds {
    lappend slews [get_property $pin slew_$kind]
  }
  lappend held_slews $slews
}

foreach case $case_objects {
  unset_case_analysis [lindex $case 0]
}
set assignments {}
foreach pin $held_outputs slews $held_slews {
  foreach kind $slew_kinds held $slews {
    lassign [split $kind _] min_max edge
    set lifted [get_property $pin slew_$kind]
    if {($min_max == "max" && $lifted > $held) || ($min_max == "min" && $lifted < $held)} {
      lappend assignments [list $pin $min_max $edge $lifted]
    }
  }
}
foreach case $case_objects {
  lassign $case object value
  set_case_analysis $value $object
}

foreach assignment $assignments {
  lassign $assignment pin min_max edge slew
  set_assigned_transition -$min_max -$edge $slew $pin
  puts [format "held input slew  %-44s %s %-4s %.4f" [get_full_name $pin] $min_max $edge $slew]
}
puts "held input slews: [llength $assignments] at [llength $held_outputs] outputs behind held inputs"

file mkdir $final_dir
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner \
  [file join $final_dir ${design}_${mode}_$corner.lib]
