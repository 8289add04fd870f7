# =============================================================
# abstract.tcl  LEF abstract of the routed block
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set corners slow
source [file join [file dirname [info script]] corners.tcl]

read_def [file join $eco_dir $design.def]
file mkdir $final_dir
write_abstract_lef -bloat_occupied_layers [file join $final_dir $design.lef]
