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
    if {[string match *clkbuf* [$master getName]]} {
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
