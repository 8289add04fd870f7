# =============================================================
# spare_cells.tcl  Spare cell clusters for metal-only fixes
# =============================================================

# Sourced by place.tcl after the scan stitch, so that no spare flop joins
# a chain. The clusters are left PLACED here and fixed once legalized.

set block [ord::get_db_block]

# ------------------------------------------------------------
# Logic cells by domain
# ------------------------------------------------------------

# The domains follow the floorplan's regions, since only registers keep
# their unit's name after synthesis.
set core_area [$block getCoreArea]
set dbu [$block getDefUnits]
proc region_of {x} {
  set offset [expr {double($x - [$::core_area xMin]) / $::dbu}]
  if {$offset < [lindex $::region_west 1]} {
    return cfg
  }
  if {$offset >= [lindex $::region_core 0] && $offset < [lindex $::region_core 1]} {
    return core
  }
  if {$offset >= $::region_sample} {
    return smp
  }
  return ""
}

set logic_total 0
set cells_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {tapvpwrvgnd|decap|fill} [$master getName]]} {
    continue
  }
  incr logic_total
  lassign [$inst getLocation] x y
  set domain [region_of $x]
  if {$domain ne ""} {
    dict lappend cells_of $domain [list $x $y]
  }
}

set cluster_size 0
foreach {kind count} $spare_cluster {
  incr cluster_size $count
}
set clusters_total [expr {max([dict size $spare_clock_cells], round($spare_ratio * $logic_total / $cluster_size))}]

set domain_total 0
dict for {domain cells} $cells_of {
  incr domain_total [llength $cells]
}

# ------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------

# Each domain's cells are cut in two along the longer side, at the count
# that gives each half its share of the clusters, until one cluster is
# left. The site is the cell nearest the centroid of what is left, so
# that it lies in the domain's rows and never on a macro.
proc cluster_sites {cells count} {
  if {$count <= 1} {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
      lassign $cell x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $cells]}]
    set mean_y [expr {$sum_y / [llength $cells]}]
    set best {}
    set best_distance inf
    foreach cell $cells {
      lassign $cell x y
      set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
      if {$distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    return [list $best]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $cells]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [cluster_sites [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [cluster_sites [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc spare_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# ------------------------------------------------------------
# Clusters
# ------------------------------------------------------------

set spare_count 0
dict for {domain cells} $cells_of {
  set count [expr {max(1, round(double($clusters_total) * [llength $cells] / $domain_total))}]
  set clock_net [[[$block findInst [dict get $spare_clock_cells $domain]] findITerm X] getNet]
  set index 0
  foreach site [cluster_sites $cells $count] {
    lassign $site x y
    set prefix [format "spare_%s_%02d" $domain $index]
    incr index

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie_master] ${prefix}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low  [spare_net ${prefix}_lo]
    set high [spare_net ${prefix}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high

    foreach {kind number} $spare_cluster {
      set master [[ord::get_db] findMaster [dict get $spare_masters $kind]]
      for {set n 0} {$n < $number} {incr n} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}${n}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach term [$inst getITerms] {
          if {![$term isInputSignal]} {
            continue
          }
          switch [[$term getMTerm] getName] {
            CLK     { $term connect $clock_net }
            RESET_B { $term connect $high }
            default { $term connect $low }
          }
        }
        incr spare_count
      }
    }
  }
  puts [format "Spare cells: %-4s %2d clusters for %6d logic cells" $domain $count [llength $cells]]
}
puts "Spare cells: $spare_count in clusters of $cluster_size, for $logic_total logic cells"
