# =============================================================
# scan_stitch.tcl  Scan chains stitched by location
# =============================================================

# Sourced by place.tcl after the first global placement.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set clock_of_root {
  u_occ_core    clk_core
  clk_core      clk_core
  u_occ_smp     clk_smp
  clk_smp       clk_smp
  u_cfg_clk_mux clk_cfg
  clk_cfg       clk_cfg
}
set clock_order {clk_cfg clk_core clk_smp}

# ------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------

set flops_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL"} {
    continue
  }
  set root ""
  foreach term [$inst getITerms] {
    if {[$term isClocked]} {
      set root [clock_root $term]
      break
    }
  }
  if {![dict exists $clock_of_root $root]} {
    error "scan flop [$inst getName] has no known clock root ($root)"
  }
  dict lappend flops_of [dict get $clock_of_root $root] $inst
}

# Chains per clock: each clock gets one, and each further chain goes to the
# clock whose chains are longest.
set chains_of [dict create]
foreach clock $clock_order {
  if {[dict exists $flops_of $clock]} {
    dict set chains_of $clock 1
  }
}
for {set spare [expr {$scan_chains - [dict size $chains_of]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length -1
  dict for {clock count} $chains_of {
    set length [expr {double([llength [dict get $flops_of $clock]]) / $count}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# ------------------------------------------------------------
# Order by location
# ------------------------------------------------------------

# Flops are taken in north-south strips from west to east, up one strip
# and down the next. The stages of each synchronizer follow one another
# at the place of its first stage, so that a stage feeds no flop but the
# next stage.
proc synchronizer_stage {name} {
  if {[regexp {^(.*)\.stage\[([0-9]+)\]} [string map {\\ {}} $name] -> prefix index]} {
    return [list $prefix $index]
  }
  return {}
}

proc strip_order {flops} {
  set keyed {}
  set stages [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int($x / ($::scan_strip_width * $::dbu))}]
    set along [expr {$strip % 2 ? -$y : $y}]
    set stage [synchronizer_stage [$inst getName]]
    if {$stage != {}} {
      dict lappend stages [lindex $stage 0] [list [lindex $stage 1] $inst]
    }
    lappend keyed [list $strip $along $inst $stage]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item strip along inst stage
    if {$stage == {}} {
      lappend ordered $inst
    } elseif {[dict exists $stages [lindex $stage 0]]} {
      foreach member [lsort -integer -index 0 [dict get $stages [lindex $stage 0]]] {
        lappend ordered [lindex $member 1]
      }
      dict unset stages [lindex $stage 0]
    }
  }
  return $ordered
}

# A first stage takes its data from another clock, a port or a constant.
proc synchronizer_input {inst clock} {
  set term [$inst findITerm D]
  if {$term == "NULL"} {
    return 0
  }
  set net [$term getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return 1
    }
    set master [$driver getMaster]
    if {[string match *conb* [$master getName]]} {
      return 1
    }
    if {[$master isSequential]} {
      foreach driver_term [$driver getITerms] {
        if {[$driver_term isClocked]} {
          set root [clock_root $driver_term]
          return [expr {![dict exists $::clock_of_root $root]
                        || [dict get $::clock_of_root $root] != $clock}]
        }
      }
      return 1
    }
    set inputs {}
    foreach driver_term [$driver getITerms] {
      if {[$driver_term isInputSignal]} {
        lappend inputs $driver_term
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Chain ends are picked by name, not by place, so that the registers that
# drive scan_out stay the same from run to run. No synchronizer stage and
# no flop with a first-stage input ends a chain.
set chains {}
foreach clock $clock_order {
  if {![dict exists $chains_of $clock]} {
    continue
  }
  set count [dict get $chains_of $clock]
  set names [dict create]
  foreach inst [dict get $flops_of $clock] {
    if {[synchronizer_stage [$inst getName]] == {} && ![synchronizer_input $inst $clock]} {
      dict set names [$inst getName] $inst
    }
  }
  set ends {}
  foreach name [lrange [lsort -dictionary [dict keys $names]] 0 [expr {$count - 1}]] {
    lappend ends [dict get $names $name]
  }
  if {[llength $ends] < $count} {
    error "too few $clock flops can end a chain"
  }
  set ordered {}
  foreach inst [strip_order [dict get $flops_of $clock]] {
    if {[lsearch -exact $ends $inst] < 0} {
      lappend ordered $inst
    }
  }
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend chains [list $clock [concat [lrange $ordered $first $last] [list [lindex $ends $i]]]]
  }
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] != "NULL"} {
    $term disconnect
  }
  $term connect $net
}

set enable_net [port_net $scan_enable_port]
set chain_file [open [file join $place_dir scan_chains.txt] w]
puts $chain_file "# Scan chains written by flow/scan_stitch.tcl"
puts $chain_file "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then its flops from scan_in to scan_out"
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set in_port  "$scan_in_port\[$index\]"
  set out_port "$scan_out_port\[$index\]"
  set net [port_net $in_port]
  puts $chain_file "chain $index $clock [llength $chain] $in_port $out_port"
  foreach inst $chain {
    connect_pin $inst SCE $enable_net
    connect_pin $inst SCD $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      $q connect $net
    }
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }

  # The scan output leaves its tie-off for the chain's last flop.
  set out_bterm [$block findBTerm $out_port]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $net
  if {$tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set sinks 0
    foreach term [$tie_net getITerms] {
      if {[$term isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      set tie [net_driver $tie_net]
      odb::dbNet_destroy $tie_net
      if {$tie != "NULL"} {
        set used 0
        foreach term [$tie getITerms] {
          set type [[$term getMTerm] getSigType]
          if {[$term getNet] != "NULL" && $type != "POWER" && $type != "GROUND"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  puts [format "Scan chain %d: %-8s %5d flops" $index $clock [llength $chain]]
  incr index
}
close $chain_file
