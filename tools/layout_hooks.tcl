# =============================================================
# layout_hooks.tcl  Router options beyond OpenROAD's own
# =============================================================

# The tree builder spends skew on timing unless -max_skew bounds it. The
# bound includes its reserve for routing. Every level above the sink
# clusters takes the root's strong buffer.
set cts_tool_args [list -max_skew $cts_max_skew -tree_buf $cts_root_buffer]
