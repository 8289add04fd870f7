# =============================================================
# path_report.tcl  Failing setup endpoints by unit and cause
# =============================================================

# Reads a layout at ss in one mode, with the router's extraction when
# PATHS_SPEF names one and the placement estimate otherwise, and writes
# one line per setup endpoint whose slack is under PATHS_SLACK_MAX:
# its unit, slack, the path's start, its cells, cell and wire delay, the
# largest fanout it drives through, and whether it starts at an SRAM or
# ends at a clock gate. flow/path_report.py groups the lines by unit and
# cause.

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
  set source "extraction $::env(PATHS_SPEF)"
} else {
  read_sdc $::env(PATHS_SDC)
  source $::env(PATHS_RC)
  estimate_parasitics -placement
  set source "placement estimate"
}

set slack_max $::env(PATHS_SLACK_MAX)
set table [open $::env(PATHS_TABLE) w]
puts $table "# source\t$source"
puts $table "# mode\t$::env(PATHS_MODE)\tperiod\t$::env(CLK_CORE_PERIOD)"
puts $table [join {endpoint unit slack startpoint start_kind end_kind cells cell_ns wire_ns max_fanout fanout_net clock} "\t"]

# The instance of a pin, or nothing for a port
proc instance_of {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc ref_of {name} {
  return [get_property [get_cells [instance_of $name]] ref_name]
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
                    -slack_max $slack_max -sort_by_slack] {
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  # A path that only a set_max_delay bounds may end on no clock.
  set end_clock [get_property $path_end endpoint_clock]
  set clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "none" : [get_name $end_clock]}]
  set points [get_property $path_end points]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set max_fanout 0
  set fanout_net ""
  set previous ""
  set previous_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {[instance_of $pin_name] ne "" && [instance_of $pin_name] eq [instance_of $previous]} {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$fanout > $max_fanout} {
          set max_fanout $fanout
          set fanout_net [get_full_name $net]
        }
      }
    }
    set previous $pin_name
    set previous_arrival $arrival
  }
  set start_kind register
  if {[instance_of $startpoint] eq ""} {
    set start_kind port
  } elseif {[string match *sram* [ref_of $startpoint]]} {
    set start_kind sram
  }
  set end_kind register
  if {[instance_of $endpoint] eq ""} {
    set end_kind port
  } else {
    set ref [ref_of $endpoint]
    if {[string match *sram* $ref]} {
      set end_kind sram
    } elseif {[string match *dlclkp* $ref]} {
      set end_kind clock_gate
    }
  }
  puts $table [join [list $endpoint [unit_of $endpoint] [format %.3f $slack] $startpoint $start_kind $end_kind \
                       $cells [format %.3f $cell_delay] [format %.3f $wire_delay] $max_fanout $fanout_net $clock] "\t"]
  incr count
}
close $table
puts "path_report: $count endpoints under $slack_max ns in $::env(PATHS_MODE) from the $source"
