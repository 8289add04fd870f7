# =============================================================
# place.tcl  Placement, capture registers and scan stitch
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] queries.tcl]

read_db [file join $pdn_dir $design.odb]
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $place_dir

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

# The placer closes each region to cells outside it, so timing-driven
# placement must not add buffers while the regions stand. Repair follows
# once they are dropped.
set register_region [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isSequential]} {
        dict set register_region [$inst getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The clock controllers and the clk_cfg mux are held beside their clock
# pins while the rest is placed, so that each tree starts at its pin and
# the controllers' own logic gathers round them.
proc hold_at_pin {unit port} {
  set box  [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set row  [expr {round($::row_height * $::dbu)}]
  set step [expr {round($::hold_spacing * $::dbu)}]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set west [expr {[$box xMin] <= [$core xMin]}]
  set held {}
  foreach inst [$::block getInsts] {
    if {![in_unit [$inst getName] [list $unit]]} {
      continue
    }
    set k [llength $held]
    if {$west} {
      set x [expr {[$core xMin] + 2 * $step * ($k / 4)}]
      set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row + $k % 4 - 2) * $row}]
    } else {
      set x [expr {$pin_x + $step * ($k % 4 - 2)}]
      set y [expr {[$core yMin] + $row * (1 + $k / 4)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  puts "Clock roots: [llength $held] cells of $unit held beside $port"
  return $held
}

set held {}
foreach {unit port} $clock_roots {
  set held [concat $held [hold_at_pin $unit $port]]
}

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set outside 0
dict for {name span} $register_region {
  set inst [$block findInst $name]
  lassign $span x0 x1
  lassign [$inst getLocation] x y
  if {$x < $x0 || $x + [[$inst getMaster] getWidth] > $x1} {
    incr outside
  }
}
puts "Regions: $outside of [dict size $register_region] registers outside their region"

# ------------------------------------------------------------
# SRAM capture registers
# ------------------------------------------------------------

# dout0 may drive about 100 um of route, so the cells on each dout0 net
# (the capture register, or the enable mux ahead of it) are put at the pin
# in staggered rows along the bank edge, with the register behind its mux.
proc put_at_pin {inst pin_x bank_box north row} {
  set master [$inst getMaster]
  set step [expr {round(($row * $::row_height + $::macro_halo) * $::dbu)}]
  if {$north} {
    set y [expr {[$bank_box yMin] - $step}]
  } else {
    set y [expr {[$bank_box yMax] + $step - [$master getHeight]}]
  }
  $inst setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
}

proc input_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [$term getInst]
    }
  }
  return $loads
}

set captured 0
set capture_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp $capture_macros [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$inst getOrient] == "R0"}]
  set bit 0
  foreach term [$inst getITerms] {
    if {![string match dout0* [[$term getMTerm] getName]] || [$term getNet] == "NULL"} {
      continue
    }
    set pin_box [$term getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [input_loads [$term getNet]] {
      if {[[$load getMaster] isSequential]} {
        put_at_pin $load $pin_x $box $north [expr {$bit % 3 + 1}]
        incr captured
        continue
      }
      put_at_pin $load $pin_x $box $north [expr {$bit % 2 + 1}]
      incr capture_cells
      foreach output [$load getITerms] {
        if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
          continue
        }
        foreach register [input_loads [$output getNet]] {
          if {[[$register getMaster] isSequential] && [regexp $capture_units [$register getName]]} {
            put_at_pin $register $pin_x $box $north [expr {$bit % 3 + 3}]
            incr captured
          }
        }
      }
    }
    incr bit
  }
}
puts "Capture registers: $captured registers and $capture_cells cells ahead of them placed at the dout0 pins"

# ------------------------------------------------------------
# Scan stitch
# ------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------
# Reset bypass copies
# ------------------------------------------------------------

# In test mode rst_smp_n runs from its west pin to the bypass mux among the
# clk_smp registers and back to the ring's synchronizer in the west
# column, which left 0.22 ns of the 10 ns bound on the reset pins. A copy
# of the mux beside the synchronizer serves it alone.
foreach {pattern copy_name} $bypass_copies {
  set loads {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend loads $inst
    }
  }
  if {[llength $loads] != 1} {
    error "bypass copy: $pattern matches [llength $loads] cells"
  }
  set load [lindex $loads 0]
  set load_term [$load findITerm D]
  set mux [net_driver [$load_term getNet]]
  if {$mux == "NULL" || [$mux findITerm S] == "NULL"} {
    error "bypass copy: [$load getName]/D is not driven by a mux"
  }
  set copy [odb::dbInst_create $block [$mux getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block ${copy_name}_n]
  foreach term [$mux getITerms] {
    set copy_term [$copy findITerm [[$term getMTerm] getName]]
    if {[$term isInputSignal]} {
      $copy_term connect [$term getNet]
    } elseif {[$term isOutputSignal]} {
      $copy_term connect $copy_net
    }
  }
  $load_term disconnect
  $load_term connect $copy_net
  lassign [$load getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "Bypass copy: $copy_name beside [$load getName]"
}

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

source [file join [file dirname [info script]] spare_cells.tcl]

# ------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------

# scan_en is held low in func mode, so repair would leave its thousands of
# scan enables on one wire. It is freed while repair builds its tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_connect

# Spares stay where they were legalized from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------

write_db  [file join $place_dir $design.odb]
write_def [file join $place_dir $design.def]
write_verilog -remove_cells [list $tap_master $endcap_master] [file join $place_dir $design.v]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

report_design_area
estimate_parasitics -placement
foreach clock {clk_core clk_smp clk_cfg} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no constrained path on $clock"
  }
  set path [lindex $paths 0]
  puts [format "Placed slack: %-8s WNS %7.3f ns at %s" $clock [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
}
report_tns
report_worst_slack -max
report_worst_slack -min

# Congestion estimate only. The routes are not kept in the checkpoint.
global_route -allow_congestion -verbose -congestion_report_file [file join $place_dir congestion.rpt]
