# =============================================================
# placed_checks.tcl  Placed-design gate before the equivalence check
# =============================================================

# Inputs
set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set sram     sky130_sram_1kbyte_1rw1r_32x256_8

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_def $def_file
read_sdc $sdc_file

set faults 0
proc fault {text} {
    global faults
    puts "FAULT: $text"
    incr faults
}

# -------------------------------------------------------------
# Unconstrained endpoints
# -------------------------------------------------------------

# check_setup also lists endpoints that only a set_max_delay bounds, and scan
# and data inputs of scan flops that the mode's scan_en deselects. Both are
# taken as constrained: the first by its finite slack, the second by the
# constant on the flop's SCE pin.
proc deselected {pin} {
    set name [get_name [get_property $pin liberty_port]]
    set enable [get_pins -quiet [get_full_name [get_property $pin instance]]/SCE]
    if {$enable eq "" || $name ni {D SCD}} {
        return 0
    }
    set value [sta::pin_case_logic_value $enable]
    return [expr {($name eq "SCD" && $value eq "0") || ($name eq "D" && $value eq "1")}]
}

set report $::env(CHECK_REPORT)
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report r]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set listed {}
set count 0
foreach line $lines {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend listed $name
    } elseif {[string trim $line] ne ""} {
        fault "unread line in the endpoint report: $line"
    }
}
if {[llength $listed] != $count} {
    fault "the endpoint report lists [llength $listed] pins for a count of $count"
}
set bounded 0
set unselected 0
set open_ends {}
foreach name $listed {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend open_ends $name
    } elseif {[get_property $pin slack_max] ne "INF"} {
        incr bounded
    } elseif {[get_property $pin is_port] == 0 && [deselected $pin]} {
        incr unselected
    } else {
        lappend open_ends $name
    }
}
puts "endpoints listed by check_setup: $count, bounded by a path delay: $bounded, deselected by scan_en: $unselected"
if {[llength $open_ends]} {
    fault "[llength $open_ends] unconstrained endpoints in [file tail $sdc_file]"
    foreach name [lrange $open_ends 0 19] {
        puts "  $name"
    }
}

# -------------------------------------------------------------
# Macros
# -------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fault "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "macros checked: [llength $macros]"

# -------------------------------------------------------------
# Supplies
# -------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {$open_pins < 20} {
                puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    fault "$open_pins supply pins without a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {![llength [$net getSWires]]} {
        fault "supply net [$net getName] has no grid"
    }
}

puts "placed checks: $faults faults"
if {$faults} {
    exit 1
}
