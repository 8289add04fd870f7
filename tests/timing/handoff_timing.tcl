# =============================================================
# handoff_timing.tcl  Endpoint slacks under one constraint set
# =============================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow settings_route.tcl]

set corners [list $::env(TIMING_CORNER)]
source [file join $project_root flow corners.tcl]
set corner [lindex $corners 0]

read_def [file join $final_dir $design.def]
read_spef [file join $final_dir $design.$corner.spef]

# The project's SDC is sourced with the tree marked as built, as the
# sign-off reads it. The hand-off SDC is read as a chip flow reads it,
# without the flag and without the helper.
set sdc_file [file normalize $::env(TIMING_SDC)]
if {$::env(TIMING_SET) eq "project"} {
  set ::clock_tree_built 1
  source $sdc_file
} else {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------

# Worst slack of every timed endpoint over all its path groups
set slacks [dict create]
foreach {side column} {max 0 min 1} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    if {![dict exists $slacks $pin]} {
      dict set slacks $pin {{} {}}
    }
    set old [lindex [dict get $slacks $pin] $column]
    if {$old eq "" || $slack < $old} {
      dict set slacks $pin [lreplace [dict get $slacks $pin] $column $column $slack]
    }
  }
}

proc ns {seconds} {
  if {$seconds eq ""} {
    return -
  }
  format %.6f [expr {$seconds * 1e9}]
}

set table [open $::env(TIMING_TABLE) w]
regexp {__(\w+)\.lib$} [dict get $corner_lib $corner] -> corner_name
puts $table [join [list sdc $sdc_file] \t]
puts $table [join [list corner $corner_name] \t]
puts $table [join [list worst [ns [sta::worst_slack_cmd max]] [ns [sta::worst_slack_cmd min]]] \t]
foreach pin [lsort [dict keys $slacks]] {
  lassign [dict get $slacks $pin] setup hold
  puts $table [join [list end $pin [ns $setup] [ns $hold]] \t]
}
close $table
puts "handoff_timing: [dict size $slacks] endpoints at $corner_name from $sdc_file"
