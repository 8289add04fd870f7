# =============================================================
# picture_routed.tcl  Picture of the routed design
# =============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [file join $eco_dir $design.def]

# Supplies and fill hidden
save_image -width 2200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [env_or LAYOUT_PICTURE [file join $final_dir routed.png]]
