# =============================================================
# floorplan.tcl  Outline, macros, regions, pins and taps
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] queries.tcl]

read_verilog $synth_netlist
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] == 0} {
  error "no SRAM in $synth_netlist"
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Every SRAM top edge must lie just above a line of the router's 6.9 um
# cell grid, which counts from the die origin, as the rows do. Edges 2.5 um
# or more above a line left too few tracks across the macro edge and
# overflowed. The lower core margin is chosen for the south row, and the
# row count is lowered until the north row fits too, which can leave the
# die longer than 4:1.
proc above_gcell {y} {
  set offset [expr {fmod($y, $::gcell_pitch)}]
  lassign $::macro_top_offset low high
  return [expr {$offset >= $low - 1e-6 && $offset <= $high + 1e-6}]
}

set sram        [[lindex $macros 0] getMaster]
set sram_width  [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set sram_rows   [expr {int(ceil($sram_height / $row_height - 1e-9))}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]

set margin_sites [expr {int(ceil($strip_width / $site_width - 1e-9))}]
set margin_x     [expr {2 * $margin_sites * $site_width}]
set top_gap      [expr {$sram_rows * $row_height - $sram_height}]
set margin_top   [expr {ceil(($strip_width - $top_gap) / $row_step - 1e-9) * $row_step}]
set bottom_rows  [expr {int(ceil($strip_width / $row_height - 1e-9))}]
while {![above_gcell [expr {$bottom_rows * $row_height + $sram_height}]]} {
  incr bottom_rows
}
set core_y0 [expr {$bottom_rows * $row_height}]

set margin_y    [expr {$core_y0 + $margin_top}]
set height_goal [expr {(-$die_aspect_min * $margin_y + $margin_x
                        + sqrt(pow($die_aspect_min * $margin_y - $margin_x, 2)
                               + 4.0 * $die_aspect_min * $core_target))
                       / (2.0 * $die_aspect_min)}]
set core_rows [expr {int(floor($height_goal / $row_height))}]
while {1} {
  set north_row  [expr {$core_rows - $sram_rows}]
  set north_top  [expr {$core_y0 + $north_row * $row_height + $sram_height}]
  set core_sites [expr {int(ceil($core_target / ($core_rows * $row_height) / $site_width))}]
  set die_width  [expr {($core_sites + 2 * $margin_sites) * $site_width}]
  set die_height [expr {$core_y0 + $core_rows * $row_height + $margin_top}]
  if {[above_gcell $north_top] && $die_width / $die_height >= $die_aspect_min} {
    break
  }
  incr core_rows -1
}

set core_x0 [expr {$margin_sites * $site_width}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir make_tracks.tcl]

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Outline: cells %.0f um2, SRAMs %.0f um2, target core %.0f um2" \
        $cell_area $macro_area $core_target]
puts [format "Outline: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um at (%.2f %.2f)" \
        $die_width $die_height [expr {$die_width / $die_height}] \
        $core_width $core_height $core_x0 $core_y0]
puts [format "Outline: starting utilization %.1f%%" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

# Port 0 pins lie on the bottom and left edges, so the north row stands R0
# and the south row MX, both with port 0 facing the channel. Port 1 ties sit
# on the top and right edges, toward the strip between core and die edge.
set south_y    $core_y0
set north_y    [expr {$core_y0 + $north_row * $row_height}]
set sram_sites [expr {int(ceil($sram_width / $site_width - 1e-9))}]
set east_x     [expr {$core_x0 + ($core_sites - $sram_sites) * $site_width}]

proc bank_x {index} {
  set offset [expr {$::bank_x0 + $index * ($::sram_width + $::bank_gap)}]
  return [expr {$::core_x0 + round($offset / $::site_width) * $::site_width}]
}

set placed_macros {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_res_bank([0-9])} $name -> index]} {
    lassign [list R0 [bank_x $index] $north_y] orient x y
  } elseif {[regexp {u_cp_bank([0-9])} $name -> index]} {
    lassign [list MX [bank_x $index] $south_y] orient x y
  } elseif {[regexp {u_delay_ram} $name]} {
    lassign [list R0 $east_x $north_y] orient x y
  } else {
    error "macro $name has no place in the floorplan"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
  set box [$inst getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  puts [format "Macro: %-40s %-2s at (%8.2f %7.2f), top edge %.2f um over the cell grid" \
          $name $orient $x $y [expr {fmod($top, $gcell_pitch)}]]
}

# Soft blockages in the gaps of each row keep logic out of the SRAM
# channels, whose mouths otherwise overflow in global routing.
foreach row_y [list $south_y $north_y] {
  set boxes {}
  foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$box yMin] == [um $row_y]} {
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] -> west_edge y0 y1
    lassign [lindex $boxes $i] east_edge
    if {$east_edge - $west_edge <= [um [expr {2 * $bank_gap}]]} {
      set blockage [odb::dbBlockage_create $block $west_edge $y0 $east_edge $y1]
      $blockage setSoft
    }
  }
}

# ------------------------------------------------------------
# Clock domain regions
# ------------------------------------------------------------

# Registers are sorted by the root that clocks them, traced back through
# buffers, gates and muxes, and logic takes the region of the registers it
# feeds. The placer closes every region that holds cells to all others, so
# the regions hold every cell. Placement drops them once the domains have
# settled.
set domain_of_root {
  u_occ_core    core
  clk_core      core
  u_occ_smp     sample
  clk_smp       sample
  u_cfg_clk_mux west
  clk_cfg       west
}

# Each region stops short of its inner edges, so that the legalizer's
# small moves keep its registers inside the planned bounds.
foreach {domain span} [list west $region_west core $region_core \
                            fifo $region_fifo sample [list $region_sample $core_width]] {
  lassign $span x0 x1
  if {$x0 > 0} {
    set x0 [expr {$x0 + $region_margin}]
  }
  if {$x1 < $core_width} {
    set x1 [expr {$x1 - $region_margin}]
  }
  set region [odb::dbRegion_create $block $domain]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [um [expr {$core_x0 + $x0}]] [um $core_y0] \
                            [um [expr {$core_x0 + $x1}]] [um $core_y1]
  dict set region_group $domain [odb::dbGroup_create $region $domain]
  dict set register_count $domain 0
  dict set logic_count $domain 0
}

# Registers
set status_registers {}
foreach bterm [$block getBTerms] {
  if {[string match sts_* [$bterm getName]]} {
    set driver [net_driver [$bterm getNet]]
    if {$driver != "NULL"} {
      lappend status_registers [$driver getName]
    }
  }
}

set domain_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  set domain ""
  if {[in_unit $name $fifo_units]} {
    set domain fifo
  } elseif {[in_unit $name $west_units] || [lsearch -exact $status_registers $name] >= 0} {
    set domain west
  } else {
    foreach term [$inst getITerms] {
      if {[$term isClocked]} {
        set root [clock_root $term]
        if {[dict exists $domain_of_root $root]} {
          set domain [dict get $domain_of_root $root]
        }
        break
      }
    }
  }
  if {$domain == ""} {
    error "no clock root found for register $name"
  }
  dict set domain_of [$inst getId] $domain
  dict incr register_count $domain
  lappend queue $inst
}

# SRAM tie-offs follow their macro
foreach inst $macros {
  if {[regexp {u_delay_ram} [$inst getName]]} {
    dict set domain_of [$inst getId] sample
  } else {
    dict set domain_of [$inst getId] core
  }
  lappend queue $inst
}

# Logic, backward from the registers
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set domain [dict get $domain_of [$inst getId]]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term isClocked]} {
      continue
    }
    set driver [net_driver [$term getNet]]
    if {$driver == "NULL" || [dict exists $domain_of [$driver getId]]} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    dict set domain_of [$driver getId] $domain
    lappend queue $driver
  }
}

# Logic that feeds only ports, forward from its drivers
foreach inst [$block getInsts] {
  if {[dict exists $domain_of [$inst getId]]} {
    continue
  }
  set domain core
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set driver [net_driver [$term getNet]]
      if {$driver != "NULL" && [dict exists $domain_of [$driver getId]]} {
        set domain [dict get $domain_of [$driver getId]]
        break
      }
    }
  }
  dict set domain_of [$inst getId] $domain
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set domain [dict get $domain_of [$inst getId]]
  [dict get $region_group $domain] addInst $inst
  if {![$master isSequential]} {
    dict incr logic_count $domain
  }
}
dict for {domain count} $register_count {
  puts [format "Region: %-6s %6d registers %7d logic cells" \
          $domain $count [dict get $logic_count $domain]]
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set sample_x0 [expr {$core_x0 + $region_sample}]
set sample_x1 [expr {$core_x1 - $sram_width - 20}]
set south_x1  [expr {$core_x1 - 20}]
lassign $sts_span sts_x0 sts_x1

set_io_pin_constraint -pin_names [ports_matching {rx_* cp_* smp_valid}] \
  -region bottom:[expr {$sample_x0 + 20}]-$south_x1
set_io_pin_constraint -pin_names [ports_matching {res_*}] \
  -region top:[expr {$sample_x0 + 20}]-$sample_x1
set_io_pin_constraint -pin_names [ports_matching {sts_*}] \
  -region top:[expr {$core_x0 + $sts_x0}]-[expr {$core_x0 + $sts_x1}]
set_io_pin_constraint -pin_names [ports_matching {clk_cfg scan_* test_* rst_* cfg_*}] \
  -region left:*

# clk_core enters mid-height beside its OCC. clk_smp enters the south edge
# half way between the sample domain's west edge and the delay RAM's clock
# pin, its farthest sinks on either side.
foreach inst $macros {
  if {[regexp {u_delay_ram} [$inst getName]]} {
    set clock_box [[$inst findITerm clk0] getBBox]
    set ram_clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
  }
}
place_pin -pin_name clk_core -layer $pin_layer_horizontal \
  -location [list 0 [expr {$die_height / 2.0}]] -force_to_die_boundary
place_pin -pin_name clk_smp -layer $pin_layer_vertical \
  -location [list [expr {($sample_x0 + $ram_clock_x) / 2.0}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_distance -corner_avoidance 20

# ------------------------------------------------------------
# Taps and end caps
# ------------------------------------------------------------

tapcell -distance 14 -tapcell_master $tap_master -endcap_master $endcap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------

file mkdir $floorplan_dir
write_db  [file join $floorplan_dir $design.odb]
write_def [file join $floorplan_dir $design.def]
report_design_area
