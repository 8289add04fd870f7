# =============================================================
# path_stages.tcl  One setup path at one layout stage
# =============================================================

foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Parasitics
# A stage after the tree times propagated clocks. The placed stage keeps
# ideal clocks, as the flow's placed report does.
set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
set propagated [expr {[info exists ::env(STAGE_PROPAGATED)] && $::env(STAGE_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef $spef
  set source "extraction $spef"
} else {
  source $::env(STAGE_RC)
  estimate_parasitics -placement
  set source "placement estimate"
}

set out $::env(STAGE_OUT)
file mkdir $out
set fields {slew cap fanout input_pin}

# Reports
report_checks -path_delay max -format end -digits 4 > [file join $out worst.rpt]
report_checks -path_delay min -format end -digits 4 > [file join $out worst_hold.rpt]
foreach clock {clk_core clk_smp} {
  report_checks -path_delay max -path_group $clock -format full_clock_expanded -fields $fields -digits 4 \
    > [file join $out worst_$clock.rpt]
}

# Cells and wires of the path
set from [expr {[info exists ::env(STAGE_FROM)] ? $::env(STAGE_FROM) : ""}]
if {$from eq ""} {
  puts "path_stages: worst paths alone from the $source"
  exit
}
set to $::env(STAGE_TO)
report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
  -fields $fields -digits 4 > [file join $out path.rpt]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_hpwl {net_object} {
  set net [sta::sta_to_db_net $net_object]
  if {$net eq "NULL"} {
    return 0
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set hpwl 0
  if {[llength $xs] > 1} {
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  }
  return $hpwl
}

set path_end [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
set table [open [file join $out path.tsv] w]
puts $table "# source\t$source"
puts $table "# slack\t[format %.4f [get_property $path_end slack]]"
puts $table [join {pin ref x_um y_um arrival step kind net hpwl_um} \t]
set previous ""
set previous_arrival ""
foreach point [get_property $path_end points] {
  set pin [get_property $point pin]
  set pin_name [get_full_name $pin]
  set arrival [get_property $point arrival]
  set instance [$pin instance]
  set ref ""
  set x ""
  set y ""
  if {$instance ne "NULL" && $instance ne ""} {
    set ref [get_property $instance ref_name]
    lassign [center [sta::sta_to_db_inst $instance]] x y
    set x [format %.1f $x]
    set y [format %.1f $y]
  }
  set step ""
  set kind start
  if {$previous ne ""} {
    set step [format %.4f [expr {$arrival - $previous_arrival}]]
    set kind [expr {[get_property $pin direction] eq "output" ? "cell" : "wire"}]
  }
  set net_name ""
  set hpwl ""
  if {$kind eq "wire"} {
    set net_object [get_nets -of_objects $pin]
    set net_name [get_full_name $net_object]
    set hpwl [format %.1f [net_hpwl $net_object]]
  }
  puts $table [join [list $pin_name $ref $x $y [format %.4f $arrival] $step $kind $net_name $hpwl] \t]
  set previous $pin_name
  set previous_arrival $arrival
}
close $table

# Canceller placement
# Synthesized logic is flat, so the unit is seen through its registers
# and gates, which keep their hierarchical names.
set groups [dict create unit {u_canc.*} products {u_canc.tap_product_i*} residue {u_canc.residue_wide_i*}]
set table [open [file join $out placement.tsv] w]
puts $table [join {group cells x_mean y_mean x_sd y_sd x_min x_max y_min y_max} \t]
dict for {group pattern} $groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  if {$count == 0} {
    puts $table "$group\t0"
    continue
  }
  set x_mean [expr {[::tcl::mathop::+ {*}$xs] / $count}]
  set y_mean [expr {[::tcl::mathop::+ {*}$ys] / $count}]
  set x_var 0.0
  set y_var 0.0
  foreach x $xs y $ys {
    set x_var [expr {$x_var + ($x - $x_mean) ** 2}]
    set y_var [expr {$y_var + ($y - $y_mean) ** 2}]
  }
  puts $table [join [list $group $count [format %.1f $x_mean] [format %.1f $y_mean] \
                       [format %.1f [expr {sqrt($x_var / $count)}]] [format %.1f [expr {sqrt($y_var / $count)}]] \
                       [format %.1f [tcl::mathfunc::min {*}$xs]] [format %.1f [tcl::mathfunc::max {*}$xs]] \
                       [format %.1f [tcl::mathfunc::min {*}$ys]] [format %.1f [tcl::mathfunc::max {*}$ys]]] \t]
}
close $table
puts "path_stages: [format %.4f [get_property $path_end slack]] ns from the $source"
