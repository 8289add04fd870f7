# =============================================================
# power_split.tcl  Per-instance power at the workload, tt
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set def_file      $::env(SPLIT_DEF)
set spef_file     $::env(SPLIT_SPEF)
set activity_file $::env(SPLIT_ACTIVITY)
set output_dir    $::env(SPLIT_OUTPUT)
set typical_lib   [file join $cell_lib_dir sky130_fd_sc_hd__tt_025C_1v80.lib]

foreach input [list $def_file $spef_file $activity_file $typical_lib $sram_lib $func_sdc] {
  if {![file readable $input]} {
    error "power split: missing input $input"
  }
}
file mkdir $output_dir
set_thread_count 1

# -------------------------------------------------------------
# Design at tt
# -------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $typical_lib
read_liberty $sram_lib
read_def $def_file

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# -------------------------------------------------------------
# Workload activity
# -------------------------------------------------------------

# Each data line reads set "::so::activity(NAME)" {DENSITY DUTY}, with the
# density in transitions per second and NAME the flat pin name with a dot
# before the pin. The file ends in its own loader, which is not run here.
set activity [dict create]
set loader_lines 0
set source_file [open $activity_file r]
while {[gets $source_file line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> raw density duty]} {
    if {$loader_lines > 0 || ![string is double -strict $density] || ![string is double -strict $duty]} {
      error "power split: unparsed activity line: $line"
    }
    dict set activity [subst -nocommands -novariables $raw] [list $density $duty]
  } elseif {$loader_lines > 0 || [string match "foreach *" $line]} {
    incr loader_lines
  } elseif {[string trim $line] ne ""} {
    error "power split: unparsed activity line: $line"
  }
}
close $source_file
puts "Activity file: [dict size $activity] names, $loader_lines lines of its loader skipped"

# set_power_activity takes transitions per user time unit.
set per_second [sta::time_sta_ui 1.0]

proc activity_key {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set used [dict create]
set sdc_clock_ports [list]
set output_ports 0
set ports_annotated 0
foreach port [get_ports *] {
  set key [activity_key $port]
  if {![dict exists $activity $key]} {
    continue
  }
  dict set used $key 1
  lassign [dict get $activity $key] density duty
  if {[get_property $port direction] ne "input"} {
    incr output_ports
  } elseif {[llength [get_clocks -quiet $key]] > 0} {
    lappend sdc_clock_ports $key
  } else {
    set_power_activity -input_ports $port -density [expr {$density / $per_second}] -duty $duty
    incr ports_annotated
  }
}

set leaf_cells [get_cells *]
set pins_total 0
set pins_annotated 0
foreach inst $leaf_cells {
  foreach pin [get_pins -of_objects $inst] {
    incr pins_total
    set key [activity_key $pin]
    if {[dict exists $activity $key]} {
      lassign [dict get $activity $key] density duty
      set_power_activity -pins $pin -density [expr {$density / $per_second}] -duty $duty
      dict set used $key 1
      incr pins_annotated
    }
  }
}

set unmatched [expr {[dict size $activity] - [dict size $used]}]
puts [format "Pins annotated: %d of %d (%.2f%%)" $pins_annotated $pins_total \
        [expr {100.0 * $pins_annotated / max($pins_total, 1)}]]
puts "Input ports annotated: $ports_annotated, clock ports from the SDC: [join $sdc_clock_ports {, }],\
      output ports from their drivers: $output_ports"
puts "Activity names matching no pin or port: $unmatched"
if {$unmatched > 0} {
  set shown 0
  dict for {key value} $activity {
    if {![dict exists $used $key] && [incr shown] <= 10} {
      puts "  unmatched $key"
    }
  }
  error "power split: $unmatched activity names match nothing in the design"
}

# -------------------------------------------------------------
# Registers, clocks and macros
# -------------------------------------------------------------

# Flip-flops of the kit. Latch-based clock gates and the SRAMs stay out.
set registers [dict create]
foreach inst [all_registers -edge_triggered -cells] {
  if {[string match sky130_fd_sc_hd__* [get_property $inst ref_name]]} {
    dict set registers [get_full_name $inst] $inst
  }
}
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [file dirname $name]
  if {[dict exists $registers $inst]} {
    dict set register_clock_pins $name 1
  }
}

proc pin_clocks {pin} {
  set names [list]
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  lsort -unique $names
}

set clock_file [open [file join $output_dir clocks.tsv] w]
puts $clock_file "clock\tperiod_ns\tsources"
foreach clock [all_clocks] {
  set sources [list]
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
  puts $clock_file "[get_name $clock]\t[get_property $clock period]\t[join $sources ,]"
}
close $clock_file

# The tree is traced from every clock port, scan_clk included, which no
# func clock names.
set port_file [open [file join $output_dir clock_ports.txt] w]
puts $port_file [join $clock_ports \n]
close $port_file

# -------------------------------------------------------------
# First pass, workload activity
# -------------------------------------------------------------

proc write_instances {path insts registers macro_cell} {
  set scene [sta::cmd_scene]
  set table [open $path w]
  puts $table "instance\tcell\tkind\tclocks\tinternal_w\tswitching_w\tleakage_w"
  foreach inst $insts {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[dict exists $registers $name]} {
      set kind register
    } elseif {$cell eq $macro_cell} {
      set kind macro
    } else {
      set kind cell
    }
    set clocks [list]
    foreach pin [get_pins -of_objects $inst] {
      lappend clocks {*}[pin_clocks $pin]
    }
    set clocks [lsort -unique $clocks]
    if {$clocks eq ""} {
      set clocks -
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $table "$name\t$cell\t$kind\t[join $clocks ,]\t$internal\t$switching\t$leakage"
  }
  close $table
}

write_instances [file join $output_dir instances.tsv] $leaf_cells $registers $sram_master
report_power -digits 5

# -------------------------------------------------------------
# Connectivity and register pins
# -------------------------------------------------------------

set net_file [open [file join $output_dir nets.tsv] w]
puts $net_file "net\tdrivers\tloads"
foreach net [get_nets *] {
  if {[get_full_name $net] in [list $power_net $ground_net]} {
    continue
  }
  set drivers [list]
  set loads [list]
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    if {$direction eq "output" || $direction eq "bidirect"} {
      lappend drivers [get_full_name $pin]
    }
    if {$direction ne "output"} {
      lappend loads [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [get_full_name $port]
    } else {
      lappend loads [get_full_name $port]
    }
  }
  puts $net_file "[get_full_name $net]\t[join $drivers { }]\t[join $loads { }]"
}
close $net_file

set pin_file [open [file join $output_dir register_pins.tsv] w]
puts $pin_file "instance\tpin\trole\tdensity_per_s\tduty"
dict for {name inst} $registers {
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_full_name $pin]
    set key [activity_key $pin]
    set role data
    if {[dict exists $register_clock_pins $pin_name]} {
      set role clock
    }
    if {[dict exists $activity $key]} {
      lassign [dict get $activity $key] density duty
    } else {
      set density -
      set duty -
    }
    puts $pin_file "$name\t[file tail $pin_name]\t$role\t$density\t$duty"
  }
}
close $pin_file

# -------------------------------------------------------------
# Second pass, register clock pins alone
# -------------------------------------------------------------

# Every register pin but the clock is set to zero transitions, with its
# duty kept, because the clock pin's internal power depends on the state.
set register_cells [list]
set silenced 0
dict for {name inst} $registers {
  lappend register_cells $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[dict exists $register_clock_pins [get_full_name $pin]]} {
      continue
    }
    set key [activity_key $pin]
    set duty 0.5
    if {[dict exists $activity $key]} {
      set duty [lindex [dict get $activity $key] 1]
    }
    set_power_activity -pins $pin -density 0.0 -duty $duty
    incr silenced
  }
}
puts "Second pass: $silenced data pins of [llength $register_cells] registers at zero activity"

write_instances [file join $output_dir clock_only.tsv] $register_cells $registers $sram_master
puts "Power split tables written to $output_dir"
