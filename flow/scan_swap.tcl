# =============================================================
# scan_swap.tcl  Flops to their mux-scan twins
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_db [file join $floorplan_dir $design.odb]

set db    [ord::get_db]
set block [ord::get_db_block]

# Kit flops whose name carries df, or edf for the enable flop, have a twin
# with an s in front that adds SCD and SCE.
proc scan_twin {master_name} {
  if {[regsub {__(e?)df} $master_name {__s\1df} twin]} {
    return $twin
  }
  return ""
}

proc excluded {name} {
  foreach unit $::scan_excluded_units {
    if {[regexp "(^|\[./\])$unit\[./\]" $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------
# Swap
# ------------------------------------------------------------

set swapped  [dict create]
set kept     0
set flops    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [scan_twin [$master getName]] != ""} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  set old_master [$inst getMaster]
  set twin_name  [scan_twin [$old_master getName]]
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    error "no scan twin $twin_name for $name"
  }

  set twin_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set twin_term [$twin_inst findITerm $pin]
    if {$twin_term == "NULL"} {
      error "$twin_name has no pin $pin of $name"
    }
    $twin_term connect $net
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $twin_inst rename $name
  if {$group != "NULL"} {
    $group addInst $twin_inst
  }
  dict incr swapped "[$old_master getName] -> $twin_name"
}

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------

set total 0
dict for {pair count} $swapped {
  puts [format "Scan swap: %6d  %s" $count $pair]
  incr total $count
}
puts "Scan swap: $total flops swapped, $kept kept in the clock controllers"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [scan_twin [$master getName]] == ""
      && [$master findMTerm SCE] == "NULL" && [$master findMTerm GCLK] == "NULL"} {
    puts "Scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}

file mkdir $scan_dir
write_db  [file join $scan_dir $design.odb]
write_def [file join $scan_dir $design.def]
report_design_area
