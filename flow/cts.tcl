# =============================================================
# cts.tcl  Clock trees, repair after the tree, legalization
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] queries.tcl]

set cts_tool_args {}
set cts_leaf_tool_args {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Trunk polarity
foreach root_cell [concat $trunk_root_cell [dict values $trunk_root_cells]] {
  if {[regexp {inv} $root_cell] != [regexp {inv} $trunk_branch_cell]} {
    error "trunk root $root_cell and branch $trunk_branch_cell must both invert or both buffer"
  }
}
if {[regexp {inv} $trunk_direct_root_cell]} {
  error "trunk root $trunk_direct_root_cell drives the taps alone and must not invert"
}

read_def [file join $place_dir $design.def]
set spare_count [hold_spare_cells]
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
# Clock trunks
# ------------------------------------------------------------

# The builder balances a domain around one branching point, which on
# clk_core took six stages below the mux, three of them with a fanout of
# one or two only to cover the 2.1 mm channel, and on clk_smp a lone
# stage that carries the south-edge root into the canceller. Its cells
# below each trunk source give way to a trunk: an inverter beside the
# source drives an inverter at the near end of each branch, and each
# branch drives taps that serve a group of sinks each. The builder then
# only clusters each tap's sinks into leaves. The inverters switch the
# long trunk wires in one stage where a buffer takes two.
proc tree_cell {inst} {
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return "NULL"
}

proc clock_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
      return $term
    }
  }
  return "NULL"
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

proc tree_cells_below {net} {
  set cells {}
  foreach term [net_loads $net] {
    set inst [$term getInst]
    if {[tree_cell $inst]} {
      lappend cells [$inst getName] {*}[tree_cells_below [output_net $inst]]
    }
  }
  return $cells
}

# A new driver of the given loads, fed from input_net
proc add_clock_driver {master input_net loads x y name} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  [input_term $inst] connect $input_net
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Load of a branch over taps first to last, its wire taken as the half
# perimeter of their box
proc run_load {tap_xy tap_loads first last} {
  set run [lrange $tap_xy $first $last]
  set xs [lmap xy $run {lindex $xy 0}]
  set ys [lmap xy $run {lindex $xy 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span * $::trunk_wire_cap + [::tcl::mathop::+ 0.0 {*}[lrange $tap_loads $first $last]]}]
}

# Builds the trunk below source with the given number of branches and
# returns its taps and its nets. Loads that are themselves trunk sources
# stay on the source net.
proc build_trunk {source_name branch_count tap_width tap_height {group_sinks 0}} {
  if {$group_sinks == 0} {
    set group_sinks $::tap_sinks
  }
  set source [$::block findInst $source_name]
  set source_net [output_net $source]
  set builder_cells [tree_cells_below $source_net]
  if {[llength $builder_cells]} {
    remove_buffers [get_cells $builder_cells]
  }
  set label [lindex [split $source_name .] 0]

  # Sinks by x, cut into strips tap_width wide. Without a tap height a
  # strip also ends at group_sinks and is a group. With one, each strip is
  # cut along y into groups of at most group_sinks within that height, which
  # suits a domain as tall as the die.
  set placed {}
  foreach term [net_loads $source_net] {
    if {[dict exists $::trunk_sources [[$term getInst] getName]]} {
      continue
    }
    set box [$term getBBox]
    lappend placed [list $term [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set strip_sinks [expr {$tap_height > 0 ? [llength $placed] : $group_sinks}]
  set strips {}
  set strip {}
  foreach sink [lsort -real -index 1 $placed] {
    if {[llength $strip] && ([llength $strip] >= $strip_sinks || [lindex $sink 1] - [lindex $strip 0 1] > $tap_width)} {
      lappend strips $strip
      set strip {}
    }
    lappend strip $sink
  }
  lappend strips $strip
  if {$tap_height == 0} {
    set groups $strips
  } else {
    set groups {}
    foreach strip $strips {
      set group {}
      foreach sink [lsort -real -index 2 $strip] {
        if {[llength $group] && ([llength $group] >= $group_sinks || [lindex $sink 2] - [lindex $group 0 2] > $tap_height)} {
          lappend groups $group
          set group {}
        }
        lappend group $sink
      }
      lappend groups $group
    }
  }

  # Taps at the centre of their groups
  set taps {}
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1] / [llength $group]}]
      set y [expr {$y + [lindex $sink 2] / [llength $group]}]
    }
    set terms [lmap sink $group {lindex $sink 0}]
    lappend taps [add_clock_driver $::trunk_tap_cell $source_net $terms $x $y \
                    clock_tap_${label}_[llength $taps]]
  }
  set sink_counts [lmap group $groups {llength $group}]
  puts [format "Trunk: %-26s %d taps of %d to %d sinks" $source_name [llength $taps] \
          [tcl::mathfunc::min {*}$sink_counts] [tcl::mathfunc::max {*}$sink_counts]]

  lassign [location $source] source_x source_y
  set source_width [expr {[[$source getMaster] getWidth] / double($::dbu)}]
  set tap_inputs [lmap tap $taps {input_term $tap}]

  # With no branches, buffers beside the source drive the taps, each a run
  # of at most direct_root_taps along x. One buffer for the three taps of
  # the coefficient gate, 600 to 800 um north of it, put the coefficient
  # registers up to 0.1 ns over the clk_smp insertion cap, and one buffer
  # for each of five taps loaded the gate with five, 0.66 ns.
  if {$branch_count == 0} {
    set sorted [lsort -real -index 1 [lmap tap $taps term $tap_inputs {list $term [lindex [location $tap] 0]}]]
    set root_nets {}
    for {set first 0} {$first < [llength $sorted]} {incr first $::direct_root_taps} {
      set run [lrange $sorted $first [expr {$first + $::direct_root_taps - 1}]]
      set root [add_clock_driver $::trunk_direct_root_cell $source_net [lmap item $run {lindex $item 0}] \
                  [expr {$source_x + $source_width}] $source_y clock_trunk_${label}_root_[llength $root_nets]]
      lappend root_nets [output_net $root]
    }
    return [list $taps [list $source_net {*}$root_nets {*}[lmap tap $taps {output_net $tap}]]]
  }

  # Taps are divided among the branches in runs along x, so that the
  # heaviest branch net, wire and tap inputs counted, is as light as it
  # can be. A branch stands at the end of its run nearest the source.
  set tap_xy [lmap tap $taps {location $tap}]
  set tap_pin [[[input_term [lindex $taps 0]] getMTerm] getName]
  set tap_input [get_property [lindex [get_lib_pins */$::trunk_tap_cell/$tap_pin] 0] capacitance]

  # The clock gates of a tap's group move onto the branch net beside it
  # (below), so they count with the tap. Left out, the canceller's 31
  # gates made one clk_smp branch of three the heaviest by far, and its
  # registers came 0.19 ns over the insertion cap.
  set gate_input [get_property [lindex [get_lib_pins */$::leaf_gate_cell/CLK] 0] capacitance]
  set tap_loads {}
  foreach tap $taps {
    set gates 0
    foreach term [net_loads [output_net $tap]] {
      if {[regexp {__sdlclkp_} [[[$term getInst] getMaster] getName]]} {
        incr gates
      }
    }
    lappend tap_loads [expr {$tap_input + $gates * $gate_input}]
  }

  # best(b,i) holds the lightest heaviest run and the run starts for the
  # first i taps in b runs.
  set count [llength $taps]
  set branch_count [expr {min($branch_count, $count)}]
  set best(0,0) [list 0.0 {}]
  for {set b 1} {$b <= $branch_count} {incr b} {
    for {set i $b} {$i <= $count} {incr i} {
      for {set j [expr {$b - 1}]} {$j < $i} {incr j} {
        if {![info exists best([expr {$b - 1}],$j)]} {
          continue
        }
        lassign $best([expr {$b - 1}],$j) heaviest starts
        set heaviest [expr {max($heaviest, [run_load $tap_xy $tap_loads $j [expr {$i - 1}]])}]
        if {![info exists best($b,$i)] || $heaviest < [lindex $best($b,$i) 0]} {
          set best($b,$i) [list $heaviest [concat $starts $j]]
        }
      }
    }
  }
  set starts [concat [lindex $best($branch_count,$count) 1] $count]

  set branch_drivers {}
  for {set k 0} {$k < $branch_count} {incr k} {
    set first [lindex $starts $k]
    set last [expr {[lindex $starts [expr {$k + 1}]] - 1}]
    set run [lrange $taps $first $last]
    set nearest ""
    set y 0.0
    foreach tap $run {
      lassign [location $tap] x tap_y
      if {$nearest eq "" || abs($x - $source_x) < abs($nearest - $source_x)} {
        set nearest $x
      }
      set y [expr {$y + $tap_y / [llength $run]}]
    }
    set inputs [lmap tap $run {input_term $tap}]
    lappend branch_drivers [add_clock_driver $::trunk_branch_cell $source_net $inputs $nearest $y \
                              clock_trunk_${label}_branch_$k]
    puts [format "Trunk: %-26s branch %d at x %.0f um drives %d taps, %.0f fF" $source_name $k \
            $nearest [llength $run] [expr {1000.0 * [run_load $tap_xy $tap_loads $first $last]}]]
  }

  # One root a branch. A root shared by all branches drove 2.2 mm of
  # trunk, and the far branch saw a slew just over 0.5 ns at ss.
  set root_nets {}
  set reaches {}
  foreach branch $branch_drivers {
    lassign [location $branch] branch_x branch_y
    lappend reaches [expr {abs($branch_x - $source_x) + abs($branch_y - $source_y)}]
  }

  # A root beside the mux still left 0.519 ns at ss on the clk_core branch
  # 1.93 mm away. Where a branch lies beyond repeat_length, its root moves
  # to the middle of its trunk, fed by a buffer beside the mux, and a like
  # buffer there feeds the other roots, so that every branch takes one
  # stage more and the skew stays. One feed for all the roots drove 0.34 pF
  # and left 0.52 ns again.
  set near_input $source_net
  set far_input $source_net
  if {[tcl::mathfunc::max {*}$reaches] > $::trunk_repeat_length} {
    set feed_x [expr {$source_x + $source_width}]
    set near_feed [add_clock_driver $::trunk_feed_cell $source_net {} $feed_x $source_y clock_trunk_${label}_feed_near]
    set far_feed [add_clock_driver $::trunk_feed_cell $source_net {} $feed_x $source_y clock_trunk_${label}_feed_far]
    set near_input [output_net $near_feed]
    set far_input [output_net $far_feed]
    lappend root_nets $near_input $far_input
  }
  foreach branch $branch_drivers reach $reaches {
    set root_cell $::trunk_root_cell
    if {[dict exists $::trunk_root_cells $source_name]} {
      set root_cell [dict get $::trunk_root_cells $source_name]
    }
    set root_input $near_input
    set root_x [expr {$source_x + $source_width}]
    set root_y $source_y
    if {$reach > $::trunk_repeat_length} {
      lassign [location $branch] branch_x branch_y
      set root_input $far_input
      set root_x [expr {($source_x + $branch_x) / 2.0}]
      set root_y [expr {($source_y + $branch_y) / 2.0}]
      puts [format "Trunk: %-26s %s %.0f um from the mux, root at the middle" $source_name [$branch getName] $reach]
    }
    set root [add_clock_driver $root_cell $root_input [list [input_term $branch]] $root_x $root_y \
                [$branch getName]_root]
    lappend root_nets [output_net $root]
  }
  return [list $taps [list $source_net {*}$root_nets {*}[lmap branch $branch_drivers {output_net $branch}] \
                        {*}[lmap tap $taps {output_net $tap}]]]
}

# The coefficient gate of u_canc stands beside the clk_smp mux, fed by the
# mux itself, and gets a trunk of its own with one stage fewer than the
# mux trunk, which the gate makes up. Left in the canceller below a tap,
# the gate put its 384 registers a gate and a level behind the others.
foreach {gate_name beside_name} $trunk_hung_gates {
  set gate [$block findInst $gate_name]
  set beside [$block findInst $beside_name]
  set beside_net [output_net $beside]
  set gate_clock [clock_term $gate]
  $gate_clock disconnect
  $gate_clock connect $beside_net
  lassign [location $beside] x y
  set width [expr {[[$beside getMaster] getWidth] / double($dbu)}]
  $gate setLocation [expr {round(($x + $width + $trunk_gate_offset) * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
}

set taps {}
# ------------------------------------------------------------
# Leaf clock gates
# ------------------------------------------------------------

# The functional clock gates other than the coefficient gate each serve one
# register group. A sdlclkp_4 that drives 22 registers takes 0.74 ns at ss
# where a buf_16 leaf takes 0.36 ns, so a gate cannot stand in for a leaf
# buffer. Each gate instead stands beside the tap whose group holds its
# registers, fed from the same branch net, with leaf buffers of its own
# (below). The builder's cells below the gates go first. Every gate, the
# coefficient gate too, takes the strongest size, which placement repair
# may have taken down: a sdlclkp_1 coefficient gate put its registers
# 0.2 ns over the clk_smp insertion cap.
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $trunk_sources [$inst getName]]} {
    if {[[$inst getMaster] getName] ne $leaf_gate_cell} {
      replace_cell [$inst getName] $leaf_gate_cell
    }
  } else {
    lappend leaf_gates $inst
  }
}
set gate_cells {}
foreach gate $leaf_gates {
  lappend gate_cells {*}[tree_cells_below [output_net $gate]]
  if {[[$gate getMaster] getName] ne $leaf_gate_cell} {
    replace_cell [$gate getName] $leaf_gate_cell
  }
}
if {[llength $gate_cells]} {
  remove_buffers [get_cells $gate_cells]
}
puts "Leaf gates: [llength $leaf_gates], [llength $gate_cells] builder cells below them taken out"

set trunk_nets {}
foreach {source_name shape} $trunk_sources {
  lassign [build_trunk $source_name {*}$shape] source_taps source_nets
  lappend taps {*}$source_taps
  lappend trunk_nets {*}$source_nets
}

# Each leaf gate moves from the output of its tap to the tap's input, and
# stands beside the tap, so that the branch net gains a pin and no wire.
set gate_nets {}
foreach gate $leaf_gates {
  set term [clock_term $gate]
  set tap [[$term getNet] getFirstOutput]
  if {$tap == "NULL"} {
    error "leaf gate [$gate getName] has no driver"
  }
  set tap [$tap getInst]
  $term disconnect
  $term connect [[input_term $tap] getNet]
  lassign [location $tap] x y
  set width [expr {[[$tap getMaster] getWidth] / double($dbu)}]
  $gate setLocation [expr {round(($x + $width + $trunk_gate_offset) * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend gate_nets [[output_net $gate] getName]
}

# A tap whose group held gates alone is left without loads, and goes.
set kept {}
foreach tap $taps {
  set net [output_net $tap]
  if {[llength [net_loads $net]] == 0} {
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
  } else {
    lappend kept $tap
  }
}
puts "Leaf gates: [llength $gate_nets] beside their taps, [expr {[llength $taps] - [llength $kept]}] taps left empty and taken out"
set taps $kept

# Leaves
set tap_nets [lmap tap $taps {[output_net $tap] getName}]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tap_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span \
  -apply_ndr none {*}$cts_leaf_tool_args
set_propagated_clock [all_clocks]

# The builder adds its own root, and for a tall group a level, between a
# tap and the leaves. Those inner levels go where the tap then drives at
# most tap_fanout loads.
proc inner_cell {inst} {
  if {![tree_cell $inst]} {
    return 0
  }
  set below [net_loads [output_net $inst]]
  foreach term $below {
    if {![tree_cell [$term getInst]]} {
      return 0
    }
  }
  return [llength $below]
}

set removed 0
foreach tap $taps {
  while {1} {
    set inner {}
    set after 0
    foreach term [net_loads [output_net $tap]] {
      set inst [$term getInst]
      set below [inner_cell $inst]
      if {$below} {
        lappend inner [$inst getName]
        incr after $below
      } else {
        incr after
      }
    }
    if {[llength $inner] == 0 || $after > $tap_fanout} {
      break
    }
    remove_buffers [get_cells $inner]
    incr removed [llength $inner]
  }
}
puts "Trunk: [llength $taps] taps, $removed inner leaf levels taken out"

# Gate leaves. The registers of each gate are cut into runs along x and then
# y, each at most gate_leaf_span wide and tall and of at most
# gate_leaf_sinks registers, and leaf buffers at the middle of each run
# drive it. The builder gave a gate of 32 registers up to eight leaves,
# which left the gate's output at 1.4 ns of slew, and leaves spread out
# from the gate made it 0.2 to 0.4 ns later than a tap. A run of more than
# gate_split_sinks registers, or wider than gate_split_span, has two leaf
# buffers side by side at its middle, each driving the half on its side
# along the longer axis, which holds the pins to the typical slew limit
# and adds one pin and no wire to the gate.
proc span_of {sinks index} {
  set values [lmap sink $sinks {lindex $sink $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set gate_leaves 0
set pulled_leaves 0
foreach gate $leaf_gates {
  set gate_net [output_net $gate]
  set placed {}
  foreach term [net_loads $gate_net] {
    set box [$term getBBox]
    lappend placed [list $term [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set runs {}
  set run {}
  foreach sink [lsort -real -index 1 $placed] {
    if {[llength $run] && ([llength $run] >= $gate_leaf_sinks || [lindex $sink 1] - [lindex $run 0 1] > $gate_leaf_span)} {
      lappend runs $run
      set run {}
    }
    lappend run $sink
  }
  lappend runs $run
  set groups {}
  foreach run $runs {
    set group {}
    foreach sink [lsort -real -index 2 $run] {
      if {[llength $group] && [lindex $sink 2] - [lindex $group 0 2] > $gate_leaf_span} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group
  }
  set leaves 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1] / [llength $group]}]
      set y [expr {$y + [lindex $sink 2] / [llength $group]}]
    }
    set wide [span_of $group 1]
    set tall [span_of $group 2]
    set halves [list $group]
    if {[llength $group] > $gate_split_sinks || max($wide, $tall) > $gate_split_span} {
      set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $group]
      set middle [expr {[llength $sorted] / 2}]
      set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
    }
    set offset 0.0
    foreach half $halves {
      add_clock_driver $gate_leaf_cell $gate_net [lmap sink $half {lindex $sink 0}] [expr {$x + $offset}] $y \
        clock_gate_leaf_$gate_leaves
      set offset [expr {$offset + $gate_leaf_offset}]
      incr leaves
      incr gate_leaves
    }
  }
  # A gate with more than two leaves serves a group spread out by
  # placement, and a gate whose leaves lie more than gate_reach from it
  # serves a group away from its tap. Either stands at the middle of its
  # leaves, so that the branch net takes the long wire.
  set x 0.0
  set y 0.0
  set terms [net_loads $gate_net]
  foreach term $terms {
    lassign [location [$term getInst]] leaf_x leaf_y
    set x [expr {$x + $leaf_x / [llength $terms]}]
    set y [expr {$y + $leaf_y / [llength $terms]}]
  }
  lassign [location $gate] gate_x gate_y
  set reach [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$leaves > 2 || $reach > $gate_reach} {
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts [format "Gate leaves: %s drives %d leaves %.0f um away, placed at their middle" [$gate getName] $leaves $reach]
  }

  # A leaf further than gate_leaf_reach from its gate moves to that
  # distance, towards its registers, so that the gate drives short wires
  # and the leaf buffer the long one. The residue gate of the canceller,
  # whose registers placement spread over 300 um, drove 98 fF through its
  # three leaves' wires and took 0.75 ns at ss.
  lassign [location $gate] gate_x gate_y
  foreach term [net_loads $gate_net] {
    set leaf [$term getInst]
    lassign [location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$distance > $gate_leaf_reach} {
      set share [expr {$gate_leaf_reach / $distance}]
      $leaf setLocation [expr {round(($gate_x + ($leaf_x - $gate_x) * $share) * $dbu)}] \
        [expr {round(($gate_y + ($leaf_y - $gate_y) * $share) * $dbu)}]
      incr pulled_leaves
    }
  }
}
puts "Gate leaves: $gate_leaves under [llength $leaf_gates] gates, $pulled_leaves moved to within $gate_leaf_reach um of their gate"

# The trunk, branch and tap nets get double spacing at the normal width.
# At double width the router could not keep the trunk on met3 along the
# channel and took 400 um of it down to met1, and sign-off's extraction
# does not count the wider wire.
create_ndr -name $trunk_rule -width *1 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
puts "Trunk: [llength $trunk_nets] nets on $trunk_rule"

# ------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------

# At ss a clkbuf cell spends 0.25 to 0.3 ns in its own two stages, and a buf
# cell of the same drive about 0.05 ns less at the loads of this tree, with
# the same output slew. The trees below the OCC muxes, clock gates in them
# included, and the port buffers take buf cells in the places that the tree
# builder chose, so every sink gains about the same and the balance stays.
proc swap_tree_cells {net} {
  foreach term [net_loads $net] {
    set inst [$term getInst]
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      swap_tree_cells [output_net $inst]
      continue
    }
    if {![tree_cell $inst]} {
      continue
    }
    set output [output_net $inst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::tree_cell_swaps $master]} {
      replace_cell [$inst getName] [dict get $::tree_cell_swaps $master]
    }
    swap_tree_cells $output
  }
}

foreach mux $occ_muxes {
  swap_tree_cells [output_net [$block findInst $mux]]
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
# The larger mux can land on a tap cell, so it is legalized with the rest
# and held again after.
foreach mux $occ_muxes {
  unset_dont_touch [get_cells $mux]
  replace_cell $mux $occ_mux_cell
  set_dont_touch [get_cells $mux]
  [$block findInst $mux] setPlacementStatus PLACED
}

# ------------------------------------------------------------
# Root branch
# ------------------------------------------------------------

# Where the root buffer of a mux without a trunk drives one lone buffer at
# the first branching point, the root buffer takes over the branch net. The
# lone buffer goes back where that leaves the branch buffers with a slew
# over the limit.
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
  if {[dict exists $trunk_sources $mux]} {
    continue
  }
  set root [[lindex [net_loads [output_net [$block findInst $mux]]] 0] getInst]
  set loads [net_loads [output_net $root]]
  if {[llength $loads] != 1} {
    continue
  }
  set repeater [[lindex $loads 0] getInst]
  set master [[$repeater getMaster] getName]
  lassign [$repeater getLocation] x y
  set branches [net_loads [output_net $repeater]]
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

  # Each chain buffer is worth 0.2 to 0.3 ns, so the counters can end that
  # much ahead of the registers. The last buffer of the chain takes the
  # size that brings them nearest the registers' mean.
  set chain [counter_chain [lindex $counter_pins 0]]
  set trim {none none}
  if {[llength $chain]} {
    set last [[lindex $chain 0] getName]
    set trim [list [expr {abs([mean_arrival $counter_pins] - $registers)}] [[[lindex $chain 0] getMaster] getName]]
    foreach cell $counter_trim_cells {
      replace_cell $last $cell
      estimate_parasitics -placement
      set offset [expr {abs([mean_arrival $counter_pins] - $registers)}]
      if {$offset < [lindex $trim 0]} {
        set trim [list $offset $cell]
      }
    }
    replace_cell $last [lindex $trim 1]
    estimate_parasitics -placement
  }
  puts [format "OCC counters: %-10s %d chain buffers taken out, last one %s, %.3f ns against %.3f ns at the registers" \
          $unit $removed [lindex $trim 1] [mean_arrival $counter_pins] $registers]
}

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
set scan_cells {}
foreach inst [scan_leg_buffers $scan_net] {
  replace_cell [$inst getName] $cts_root_buffer
  lappend scan_cells [$inst getName]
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
      lappend scan_cells [get_name $delay]
      incr count
    }
  }
  puts [format "scan_clk: %-24s %2d delay cells, %.3f ns at its registers, latest %.3f ns" \
          $mux $count [scan_arrival $mux $clock] $latest]
}
delete_clock [get_clocks scan_clk]

# func mode does not time the scan_clk leg, so setup repair may take its
# buffers and delay cells for spare ones and remove them. They are held.
if {[llength $scan_cells]} {
  set_dont_touch [get_cells $scan_cells]
}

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
foreach name $clock_root_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
check_placement

# ------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------

check_spare_cells $spare_count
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
