# =============================================================
# clock_skew_pairs.tcl  Clock tree arrivals with the OCV derates
# =============================================================

foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SKEW_DEF)]} {
  foreach lef $::env(SKEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(SKEW_DEF)
} else {
  read_db $::env(SKEW_ODB)
}
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)

# Arrivals carry the SDC's 0.95 and 1.05 derates, so the late and the
# early arrival of each tree cell and sink are those that a timing path uses.
proc arrivals {pin} {
  lmap key {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    get_property $pin $key
  }
}

proc driver_of {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports]} {
    return "PORT:[get_full_name [lindex $ports 0]]"
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc pin_name {pin} {
  if {$pin eq "" || [string match PORT:* $pin]} {
    return $pin
  }
  return [get_full_name $pin]
}

# Sinks and the tree cells above them
set table [open $::env(SKEW_TABLE) w]
set seen [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    set driver [driver_of $pin]
    puts $table [join [list sink $clock_name [get_full_name $pin] \
                         [get_property [$pin instance] ref_name] [pin_name $driver] {*}[arrivals $pin]] \t]
    while {$driver ne "" && ![string match PORT:* $driver]
           && ![dict exists $seen "$clock_name [get_full_name $driver]"]} {
      dict set seen "$clock_name [get_full_name $driver]" 1
      set instance [$driver instance]
      set parent ""
      foreach input [get_pins -quiet -of_objects $instance] {
        if {[get_property $input direction] ne "input"} {
          continue
        }
        if {[lsearch -exact [lmap c [get_property $input clocks] {get_name $c}] $clock_name] >= 0} {
          set parent [driver_of $input]
          break
        }
      }
      puts $table [join [list node $clock_name [get_full_name $driver] \
                           [get_property $instance ref_name] [pin_name $parent] {*}[arrivals $driver]] \t]
      set driver $parent
    }
  }
}
close $table
