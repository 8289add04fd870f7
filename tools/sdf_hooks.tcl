# =============================================================
# sdf_hooks.tcl  Router options of the SDF writer
# =============================================================

# The timer leaves the set and reset arcs of the flops untimed, and the
# writer would give them zero delay. This fills them in for the file.
set sdf_tool_args [list -compute_unused_arcs]
