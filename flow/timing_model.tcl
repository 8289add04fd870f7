# =============================================================
# timing_model.tcl  Liberty model of the block at one corner
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

# One corner a session, so that no corner's clock-to-output leaks into
# another's model.
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] corners.tcl]

read_def [file join $eco_dir $design.def]
read_spef [file join $eco_dir $design.[lindex $corners 0].spef]

# The model SDC is a copy of the mode SDC without set_driving_cell, whose
# port driver would otherwise be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

file mkdir $final_dir
write_timing_model -corner [lindex $corners 0] -library_name ${design}_[lindex $corners 0] \
  [file join $final_dir ${design}_[lindex $corners 0].lib]
