# =============================================================
# supplies.tcl  Global connections of the cell and SRAM supplies
# =============================================================

# A design read from DEF carries no connection rules, so every stage that
# adds cells sources this file before global_connect.
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern "^${power_net}\$"
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern "^${ground_net}\$"
