# =============================================================
# cts.tcl  Clock trees, repair after the tree, legalization
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

set cts_tool_args {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

read_def [file join $place_dir $design.def]
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $cts_dir

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------

# The trees start at the ports, pass the OCC gate and mux or the clk_cfg
# mux, and hold the OCC counters and synchronizers on the port side of the
# gate as sinks of the same tree, so that the controllers count in its
# skew. scan_clk shares every tree behind the muxes.
#
# The OCC gates and muxes and the clk_cfg mux stay beside their pins and
# at their placed size. Left free, the tree builder pulls them into the
# middle of their domain and shrinks the gates, which costs a long wire
# ahead of the gate on clk_smp.
foreach name $clock_root_cells {
  set_dont_touch [get_cells $name]
  [$block findInst $name] setPlacementStatus FIRM
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span \
  -apply_ndr none {*}$cts_tool_args
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------

# At ss a clkbuf cell spends 0.25 to 0.3 ns in its own two stages, and a buf
# cell of the same drive about 0.05 ns less at the loads of this tree, with
# the same output slew. The trees below the OCC muxes and the port buffers
# take buf cells in the places that the tree builder chose, so every sink
# gains about the same and the balance stays.
proc swap_tree_cells {net} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![$term isInputSignal] || ![dict exists $::tree_cell_swaps $master]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    replace_cell [$inst getName] [dict get $::tree_cell_swaps $master]
    swap_tree_cells $output
  }
}

proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

foreach mux $occ_muxes {
  swap_tree_cells [[[$block findInst $mux] findITerm X] getNet]
}
foreach port $swap_clock_ports {
  foreach term [net_loads [[$block findBTerm $port] getNet]] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $tree_cell_swaps $master]} {
      replace_cell [$inst getName] [dict get $tree_cell_swaps $master]
    }
  }
}

# The OCC muxes are sized up once the tree stands, which keeps the tree
# that the smaller mux gave. mux2_8 passes the rising edge about 0.05 ns
# sooner into the root buffer and the falling edge about as much later.
foreach mux $occ_muxes {
  unset_dont_touch [get_cells $mux]
  replace_cell $mux $occ_mux_cell
  set_dont_touch [get_cells $mux]
}

# ------------------------------------------------------------
# Root branch
# ------------------------------------------------------------

# Where the root buffer drives one lone buffer at the first branching point,
# as on clk_smp, whose root stands at the south edge, the root buffer takes
# over the branch net. The lone buffer goes back where that leaves the
# branch buffers with a slew over the limit.
proc pin_name {term} {
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc worst_slew {terms} {
  set worst 0.0
  foreach term $terms {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [get_property [get_pins [pin_name $term]] slew_max_$edge])}]
    }
  }
  return $worst
}

estimate_parasitics -placement
foreach mux $occ_muxes {
  set root [[lindex [net_loads [[[$block findInst $mux] findITerm X] getNet]] 0] getInst]
  set loads [net_loads [[$root findITerm X] getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set repeater [[lindex $loads 0] getInst]
  set master [[$repeater getMaster] getName]
  lassign [$repeater getLocation] x y
  set branches [net_loads [[$repeater findITerm X] getNet]]
  set branch_pins {}
  foreach term $branches {
    lappend branch_pins [pin_name $term]
  }
  remove_buffers [get_cells [$repeater getName]]
  estimate_parasitics -placement
  set slew [worst_slew $branches]
  if {$slew > $branch_slew_limit} {
    insert_buffer -buffer_cell $master -load_pins [get_pins $branch_pins] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_branch -net_name clock_branch_net
    estimate_parasitics -placement
    puts [format "Root branch: %-24s buffer kept, %.3f ns at the branches without it" $mux $slew]
  } else {
    puts [format "Root branch: %-24s buffer taken out, %.3f ns at the branches" $mux $slew]
  }
}

# ------------------------------------------------------------
# OCC counters
# ------------------------------------------------------------

# The tree builder held the OCC counters and synchronizers level with the
# registers by a chain of buffers from the port buffer. The faster trees
# leave them late, so buffers of that chain are taken out, nearest the
# counters first, until their mean arrival is within the tolerance of the
# registers' mean.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc counter_chain {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  set chain {}
  while {1} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver == "NULL" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
      return $chain
    }
    set net [[$driver findITerm A] getNet]
    if {[llength [net_loads $net]] == 1} {
      lappend chain $driver
    }
  }
}

foreach {unit clock} $occ_counter_clocks {
  set counter_pins {}
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match $unit.* [get_full_name $pin]]} {
      lappend counter_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  set registers [mean_arrival $register_pins]
  set removed 0
  while {[mean_arrival $counter_pins] - $registers > $counter_balance_tolerance} {
    set chain [counter_chain [lindex $counter_pins 0]]
    if {[llength $chain] == 0} {
      break
    }
    remove_buffers [get_cells [[lindex $chain 0] getName]]
    estimate_parasitics -placement
    incr removed
  }
  puts [format "OCC counters: %-10s %d chain buffers taken out, %.3f ns against %.3f ns at the registers" \
          $unit $removed [mean_arrival $counter_pins] $registers]
}

# ------------------------------------------------------------
# clk_core trunk
# ------------------------------------------------------------

# The first levels below the clk_core mux run east along the channel
# between the SRAM rows, so they get double width and double spacing.
create_ndr -name $trunk_rule -width *2 -spacing *2

proc clock_buffer_loads {net} {
  set outputs {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[regexp {__(clk)?buf_} [$master getName]]} {
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend outputs [$output getNet]
        }
      }
    }
  }
  return $outputs
}

set trunk_root [[$block findInst u_occ_core.u_mux.u_cell] findITerm X]
set level_nets [list [$trunk_root getNet]]
set trunk_nets {}
for {set level 0} {$level < $trunk_levels && [llength $level_nets]} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    set below [clock_buffer_loads $net]
    if {[llength $below]} {
      lappend trunk_nets $net
      lappend next_nets {*}$below
    }
  }
  set level_nets $next_nets
}
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
puts "Trunk: [llength $trunk_nets] clk_core nets on $trunk_rule"

# ------------------------------------------------------------
# scan_clk
# ------------------------------------------------------------

# scan_clk runs from the west edge to the three muxes and on through the
# functional trees. Placement buffered its long leg to the clk_smp mux as a
# plain signal, which made it several ns later there than at the west
# muxes, so that shift mode missed hold between domains. That leg takes
# strong clock buffers in the same places, and delay cells ahead of the
# other muxes then bring scan_clk to the registers of every domain at about
# the same time.
proc scan_leg_buffers {net} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      continue
    }
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend found {*}[scan_leg_buffers [$output getNet]]
      }
    }
  }
  return $found
}

set scan_net [[$block findBTerm $scan_clock_port] getNet]
foreach inst [scan_leg_buffers $scan_net] {
  replace_cell [$inst getName] $cts_root_buffer
}

create_clock -name scan_clk -period 50.0 [get_ports $scan_clock_port]
set_propagated_clock [get_clocks scan_clk]

# Shift-mode arrival at a domain's registers: scan_clk at the mux input
# plus the functional clock's way from the mux output to the registers.
proc scan_arrival {mux clock} {
  set input [get_property [get_pins $mux/A1] arrival_max_rise]
  set output [get_property [get_pins $mux/X] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$input + $total / $count - $output}]
}

estimate_parasitics -placement
set latest 0.0
foreach {mux clock} $scan_mux_clocks {
  set arrival [scan_arrival $mux $clock]
  puts [format "scan_clk: %-24s %.3f ns at its registers before balancing" $mux $arrival]
  set latest [expr {max($latest, $arrival)}]
}
# Coarse delay cells first, then finer ones, and a cell that would carry a
# domain past the latest one by more than the tolerance is taken out again.
foreach {mux clock} $scan_mux_clocks {
  set count 0
  foreach cell $scan_delay_cells {
    while {$count < $scan_delay_limit && $latest - [scan_arrival $mux $clock] > $scan_balance_tolerance} {
      set location [[$block findInst $mux] getLocation]
      unset_dont_touch [get_cells $mux]
      set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/A1] \
                   -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                   -buffer_name scan_delay -net_name scan_delay_net]
      set_dont_touch [get_cells $mux]
      estimate_parasitics -placement
      if {[scan_arrival $mux $clock] - $latest > $scan_balance_tolerance} {
        unset_dont_touch [get_cells $mux]
        remove_buffers [get_cells [get_name $delay]]
        set_dont_touch [get_cells $mux]
        estimate_parasitics -placement
        break
      }
      incr count
    }
  }
  puts [format "scan_clk: %-24s %2d delay cells, %.3f ns at its registers, latest %.3f ns" \
          $mux $count [scan_arrival $mux $clock] $latest]
}
delete_clock [get_clocks scan_clk]

# ------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, so the
# mode SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slack "Tree, before repair"

# scan_en is freed while hold is repaired, so that the shift paths from
# each Q to the next SCD are padded at the fast corner too.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement

# ------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------

write_db  [file join $cts_dir $design.odb]
write_def [file join $cts_dir $design.def]
write_verilog -remove_cells [list $tap_master $endcap_master] [file join $cts_dir $design.v]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_clock_slack "Tree"
report_design_area
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
