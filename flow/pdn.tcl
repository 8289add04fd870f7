# =============================================================
# pdn.tcl  Power grid and its feed points
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_db [file join $scan_dir $design.odb]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------

source [file join [file dirname [info script]] supplies.tcl]
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ------------------------------------------------------------
# Cell grid
# ------------------------------------------------------------

# Straps run out to the die edge, where the chip grid continues and feeds
# them. Cell straps stop at the SRAMs, whose obstructions reach met4.
# The strap pattern is centred on the core, so that no strap lies on a core
# edge, where its vias to the other layer would be cut off.
proc centred_offset {span pitch} {
  set step [expr {$pitch / 2.0}]
  set straps [expr {int(floor(($span - 2.0 * $::strap_clearance) / $step))}]
  set offset [expr {($span - $straps * $step) / 2.0}]
  return [expr {round($offset / 0.01) * 0.01}]
}
set core [$block getCoreArea]
set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

define_pdn_grid -name cell_grid -voltage_domains CORE
add_pdn_stripe -grid cell_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid cell_grid -layer met4 -width $strap_width -pitch $met4_pitch \
  -offset [centred_offset $core_width $met4_pitch] -extend_to_boundary
add_pdn_stripe -grid cell_grid -layer met5 -width $strap_width -pitch $met5_pitch \
  -offset [centred_offset $core_height $met5_pitch] -extend_to_boundary
add_pdn_connect -grid cell_grid -layers {met1 met4}
add_pdn_connect -grid cell_grid -layers {met4 met5}

# ------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------

# The met5 straps cross each SRAM and drop onto the met4 ring pins along
# its west and east sides.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells $sram_master -orient {R0 MX} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ------------------------------------------------------------
# Feed points
# ------------------------------------------------------------

# A feed point sits on the centre line of each strap that reaches the die
# edge, one micron inside it: met4 ends on the north and south edges, met5
# ends on the west and east edges.
set die        [$block getDieArea]
set die_x1     [$die xMax]
set die_y1     [$die yMax]
set inset      [expr {round(1.0 * $dbu)}]
set feeds      [dict create]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$layer == "met4"} {
        set x [expr {($x0 + $x1) / 2}]
        if {$y0 == 0} {
          lappend points [list met4 $x $inset]
        }
        if {$y1 == $die_y1} {
          lappend points [list met4 $x [expr {$die_y1 - $inset}]]
        }
      } elseif {$layer == "met5"} {
        set y [expr {($y0 + $y1) / 2}]
        if {$x0 == 0} {
          lappend points [list met5 $inset $y]
        }
        if {$x1 == $die_x1} {
          lappend points [list met5 [expr {$die_x1 - $inset}] $y]
        }
      }
    }
  }
  dict set feeds $net_name [lsort -unique $points]
}

file mkdir $pdn_dir
set sources_file [open $power_sources_file w]
puts $sources_file "# [string repeat = 61]"
puts $sources_file "# [file tail $power_sources_file]  Grid feed points, written by flow/pdn.tcl"
puts $sources_file "# [string repeat = 61]"
puts $sources_file ""
puts $sources_file "\[power\]"
dict for {net_name points} $feeds {
  set entries {}
  set sides [dict create north 0 south 0 west 0 east 0]
  foreach point $points {
    lassign $point layer x y
    lappend entries [format {["%s", %.3f, %.3f]} $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$layer == "met4"} {
      dict incr sides [expr {$y < $die_y1 / 2 ? "south" : "north"}]
    } else {
      dict incr sides [expr {$x < $die_x1 / 2 ? "west" : "east"}]
    }
  }
  puts $sources_file "sources.$net_name = \[\n  [join $entries ",\n  "]\n\]"
  puts "Feed points: $net_name [llength $points] ([join [dict values [dict map {side count} $sides {list $side $count}]] {, }])"
}
close $sources_file

# ------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db  [file join $pdn_dir $design.odb]
write_def [file join $pdn_dir $design.def]
