# =============================================================
# clock_report.tcl  Skew and insertion per clock domain
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set mode      $::env(REPORT_MODE)
set corners   [list $::env(REPORT_CORNER)]
set def_file  $::env(REPORT_DEF)
set table     $::env(REPORT_TABLE)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] queries.tcl]

read_def $def_file
set ::clock_tree_built 1
read_sdc [file join $mode_sdc_dir $mode.sdc]
source [file join $platform_dir setRC.tcl]
set_propagated_clock [all_clocks]

# A routed stage's own SPEF is read, other routed wires are extracted with
# the corner's rules, and placed ones estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] == "CLOCK" && [$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
set corner [lindex $corners 0]
set stage_spef [file rootname $def_file].$corner.spef
if {[file exists $stage_spef]} {
  read_spef -corner $corner $stage_spef
} elseif {$routed} {
  # The timer takes an extraction only through a SPEF file.
  set spef [file rootname $table].$mode.$corner.spef
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $spef
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# Latency of every sink
# ------------------------------------------------------------

set block [ord::get_db_block]
set faults 0

# Each sink is timed twice: with the specification's late derate on every
# cell and net, which the targets apply to, and as built.
proc sink_latencies {pins} {
  set latencies [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach clock [get_property $pin clocks] {
      set period [get_property $clock period]
      set source [lindex [get_property $clock sources] 0]
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
          dict set latencies $name [get_name $clock] $edge ""
          continue
        }
        # Arrivals hold the source edge and the pin's own arrival, which
        # are taken off here.
        set source_edge [expr {$edge == "rise" ? 0.0 : $period / 2.0}]
        set pin_arrival [get_property $source arrival_max_$edge]
        if {![string is double -strict $pin_arrival] || abs($pin_arrival) > 1e6} {
          set pin_arrival $source_edge
        }
        dict set latencies $name [get_name $clock] $edge [expr {$arrival - $pin_arrival}]
      }
    }
  }
  return $latencies
}

set sink_pins {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} {
    lappend sink_pins $pin
  }
}
set_timing_derate -early 1.0
set_timing_derate -late $clock_derate
set derated [sink_latencies $sink_pins]
set_timing_derate -late 1.0
set built [sink_latencies $sink_pins]

# ------------------------------------------------------------
# Sinks by domain
# ------------------------------------------------------------

# A sink's domain is the tree that it hangs on: the OCC mux or clk_cfg mux
# it is traced back to, or the port itself for the OCC counters and
# synchronizers, which count in the domain of their own clock.
set domain_of_root {
  u_occ_core    core
  clk_core      core
  u_occ_smp     sample
  clk_smp       sample
  u_cfg_clk_mux cfg
  clk_cfg       cfg
}

# Skew is the spread of one edge over the whole domain, and insertion
# the latest active edge: the rising one at registers and the falling one
# at the SRAMs.
set arrivals [dict create]
set latest [dict create]
foreach pin $sink_pins {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set root [clock_root $iterm]
  if {![dict exists $domain_of_root $root]} {
    puts "FAULT: no domain for $name (root $root)"
    incr faults
    continue
  }
  set domain [dict get $domain_of_root $root]
  set active [expr {[[$inst getMaster] isBlock] ? "fall" : "rise"}]
  dict for {clock edges} [dict get $built $name] {
    set key [list $clock $domain]
    foreach edge {rise fall} {
      set as_built [dict get $edges $edge]
      set with_derate [dict get $derated $name $clock $edge]
      if {$as_built eq "" || $with_derate eq ""} {
        puts "FAULT: no $edge arrival at $name"
        incr faults
        continue
      }
      dict lappend arrivals $key $edge [list $as_built $with_derate]
      if {$edge == $active} {
        dict lappend arrivals $key active [list $as_built $with_derate]
        if {![dict exists $latest $key] || [lindex [dict get $latest $key] 0] < $with_derate} {
          dict set latest $key [list $with_derate $name]
        }
      }
    }
  }
}

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

# Column 0 of each pair is the as-built latency, column 1 the derated one.
proc spread {pairs column} {
  set sorted [lsort -real [lmap pair $pairs {lindex $pair $column}]]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set report [open $table a]
dict for {key values} $arrivals {
  lassign $key clock domain
  set times [dict create rise {} fall {} active {}]
  foreach {edge pair} $values {
    dict lappend times $edge $pair
  }
  set skew {0.0 0.0}
  foreach edge {rise fall} {
    foreach column {0 1} {
      lassign [spread [dict get $times $edge] $column] early late
      lset skew $column [expr {max([lindex $skew $column], $late - $early)}]
    }
  }
  lassign [spread [dict get $times active] 0] early late
  lassign [spread [dict get $times active] 1] -> late_derated
  set sinks [llength [dict get $times active]]

  set misses {}
  if {[lindex $skew 1] > $skew_target + 1e-6} {
    lappend misses "skew over $skew_target"
  }
  if {[dict exists $insertion_target $clock] && $late_derated > [dict get $insertion_target $clock] + 1e-6} {
    lappend misses "insertion over [dict get $insertion_target $clock]"
  }
  set verdict [expr {[llength $misses] ? [join $misses ", "] : "ok"}]
  incr faults [llength $misses]
  set line [format "%-8s %-5s %-9s %-7s %6d %8.3f %7.3f %7.3f %7.3f %7.3f  %s" \
              $mode [lindex $corners 0] $clock $domain $sinks $early $late $late_derated \
              {*}$skew $verdict]
  puts $report $line
  puts "Clock tree: $line (latest [lindex [dict get $latest $key] 1])"
}
close $report

if {[dict size $arrivals] == 0} {
  puts "FAULT: no clock arrival at any sink"
  incr faults
}
puts "clock tree check: $faults faults"
if {$faults} {
  exit 1
}
