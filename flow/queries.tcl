# =============================================================
# queries.tcl  Netlist queries shared by the stages
# =============================================================

# The root of a clock pin: the clock controller or clk_cfg mux that drives
# it, traced back through buffers, gates and muxes, or else the port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net != "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    foreach root {u_occ_core u_occ_smp u_cfg_clk_mux} {
      if {[string first $root $name] >= 0 && [regexp {u_mux|u_cfg_clk_mux} $name]} {
        return $root
      }
    }
    set next "NULL"
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {[$term isInputSignal] && [lsearch -exact {CLK A A0} $pin] >= 0} {
        set next $term
        break
      }
    }
    if {$next == "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc in_unit {name units} {
  foreach unit $units {
    if {[regexp "(^|\[./\])$unit\[./\]" $name]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  if {$net == "NULL"} {
    return "NULL"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return "NULL"
}

# Spare gates, their tie cells and tie nets are kept from repair. Spare
# flops stay free, because the tree builder stops on a dont_touch sink.
proc hold_spare_cells {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    incr count
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_.*_(lo|hi)$} [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  return $count
}

proc check_spare_cells {expected} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "spare cell [$inst getName] is no longer fixed"
      }
      incr count
    }
  }
  if {$count != $expected} {
    error "spare cells: $count left of $expected"
  }
  puts "Spare cells: $count kept"
}
