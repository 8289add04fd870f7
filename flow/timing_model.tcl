# =============================================================
# timing_model.tcl  Liberty model of the block in one mode and corner
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

# One corner a session, so that no corner's clock-to-output leaks into
# another's model.
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] corners.tcl]

set corner [lindex $corners 0]
set mode   $::env(VIEW_MODE)

read_def [file join $eco_dir $design.def]
read_spef [file join $eco_dir $design.$corner.spef]

# The model SDC is a copy of the mode SDC without set_driving_cell, whose
# port driver would otherwise be counted into every arc.
set ::clock_tree_built 1
read_sdc [file join $::env(VIEW_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

file mkdir $final_dir
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner \
  [file join $final_dir ${design}_${mode}_$corner.lib]
