# =============================================================
# gating_checks.tcl  Slack at the enables of the clock gates
# =============================================================

foreach lib $::env(GATING_LIBS) {
  read_liberty $lib
}
read_db $::env(GATING_ODB)
read_spef $::env(GATING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATING_SDC)
set_propagated_clock [all_clocks]

# Every functional gate, the coefficient gate with them; the OCC gates
# are the controllers' own and stay out.
set gate_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {__sdlclkp_} [get_property $cell ref_name]]} {
    lappend gate_pins [get_pins [get_full_name $cell]/GATE]
  }
}
if {[llength $gate_pins] == 0} {
  error "gating checks: no clock gate found"
}

set label $::env(GATING_LABEL)
foreach side {max min} {
  set paths [find_timing_paths -to $gate_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set count 0
  foreach path [find_timing_paths -to $gate_pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    incr count
  }
  puts [format "GATING %-16s %-5s %3d of %3d enables timed, worst %7.3f ns at %s" $label \
          [expr {$side eq "max" ? "setup" : "hold"}] $count [llength $gate_pins] $worst $endpoint]
}
