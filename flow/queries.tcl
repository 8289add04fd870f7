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
