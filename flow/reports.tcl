# =============================================================
# reports.tcl  Slack by clock and corner for the stage logs
# =============================================================

# One line per clock: setup WNS and TNS at the slow corner, hold WNS and
# TNS at the fast one, as the stage logs and run records quote them.
proc report_clock_slack {stage} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set line [format "%s slack: %-8s" $stage $clock]
    foreach {side corner} {max slow min fast} {
      if {[lsearch -exact $::corners $corner] < 0} {
        set corner [lindex $::corners 0]
      }
      set worst ""
      set total 0.0
      foreach path [find_timing_paths -path_group $clock -path_delay $side -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
      }
      set paths [find_timing_paths -path_group $clock -path_delay $side -corner $corner -group_path_count 1]
      if {[llength $paths]} {
        set worst [format %.3f [get_property [lindex $paths 0] slack]]
      } else {
        set worst none
      }
      set label [expr {$side == "max" ? "setup" : "hold"}]
      append line [format "  %s %s WNS %7s TNS %9.3f" $label $corner $worst $total]
    }
    puts $line
  }
}
