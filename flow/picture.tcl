# =============================================================
# picture.tcl  Picture of the placed design
# =============================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [file join $place_dir $design.def]

set picture [env_or LAYOUT_PICTURE [file join $place_dir placed.png]]
# Supplies hidden
save_image -width 2200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $picture
