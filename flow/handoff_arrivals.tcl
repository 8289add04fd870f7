# =============================================================
# handoff_arrivals.tcl  Helper results of one mode and corner
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

# One corner a session, as the sign-off times them
set corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [info script]] corners.tcl]
set corner [lindex $corners 0]

read_def [file join $final_dir $design.def]
read_spef [file join $final_dir $design.$corner.spef]

set table [open $::env(HANDOFF_TABLE) w]
regexp {__(\w+)\.lib$} [dict get $corner_lib $corner] -> corner_name
puts $table [join [list corner $corner $corner_name] \t]

# ------------------------------------------------------------
# Helper calls
# ------------------------------------------------------------

# The mode SDC sources the helper, which defines its procs then, so the
# traces on them are laid after each source. The first source that leaves
# them defined is the helper file.
set helper_names {at_mean_arrival mean_clock_arrival}
set helper_file  ""
set called_clocks {}

proc lay_traces {command code result op} {
  global helper_names helper_file table
  foreach name $helper_names {
    if {[info commands ::$name] eq ""} {
      continue
    }
    if {$helper_file eq ""} {
      set helper_file [file normalize [lindex $command end]]
      puts $table [join [list helper $helper_file] \t]
    }
    if {[trace info execution ::$name] eq ""} {
      trace add execution ::$name leave record_call
    }
  }
}

# A pin in a result is written as the SDC names it.
proc record_call {command code result op} {
  global table called_clocks
  if {$code != 0} {
    return
  }
  set words {}
  foreach word $result {
    if {[sta::is_object $word]} {
      if {[sta::object_type $word] ne "Pin"} {
        error "handoff_arrivals: [lindex $command 0] returned a [sta::object_type $word], not a pin"
      }
      lappend words "\[get_pins {[get_full_name $word]}\]"
    } else {
      lappend words $word
    }
  }
  if {[lindex $command 0] eq "at_mean_arrival"} {
    lappend called_clocks [lindex $command 1]
  }
  puts $table [join [list call $command [join $words { }]] \t]
}

trace add execution source leave lay_traces

# The sign-off sources the SDC with the tree marked as built.
set ::clock_tree_built 1
source [file join $mode_sdc_dir $::env(HANDOFF_MODE).sdc]
trace remove execution source leave lay_traces

# ------------------------------------------------------------
# Latest registers
# ------------------------------------------------------------

# The register of each referenced clock that the tree reaches last. The
# comparison's faulty copy takes its clock pin as a wrong reference.
foreach clock_name [lsort -unique $called_clocks] {
  set latest ""
  set latest_time ""
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $sram_master} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$latest eq "" || $time > $latest_time} {
      set latest $pin
      set latest_time $time
    }
  }
  if {$latest eq ""} {
    error "handoff_arrivals: $clock_name reaches no register"
  }
  puts $table [join [list latest $clock_name "\[get_pins {[get_full_name $latest]}\]" [format %.4f $latest_time]] \t]
}

close $table
puts "handoff_arrivals: [llength $called_clocks] reference pins of $::env(HANDOFF_MODE) at $corner_name"
