# =============================================================
# write_sdf.tcl  Routed cell and wire delays at one corner
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

# One corner a session, so that the file holds that corner's delays alone
set corner $::env(SDF_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]

read_def $::env(SDF_DEF)
read_spef -corner $corner $::env(SDF_SPEF)

# Port drivers and loads only. No mode SDC is read, because its case
# analysis would leave the arcs of the other modes out of the file.
read_sdc [file join $mode_sdc_dir common.sdc]

set sdf_tool_args {}
if {[info exists ::env(SDF_HOOKS)]} {
  source $::env(SDF_HOOKS)
}
write_sdf -corner $corner -divider / -digits 4 {*}$sdf_tool_args $::env(SDF_FILE)
