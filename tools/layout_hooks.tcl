# =============================================================
# layout_hooks.tcl  Router options beyond OpenROAD's own
# =============================================================

# The tree builder spends skew on timing unless -max_skew bounds it. The
# bound includes its reserve for routing. Every level above the sink
# clusters takes the root's strong buffer.
set cts_tool_args [list -max_skew $cts_max_skew -tree_buf $cts_root_buffer]

# The leaf pass builds one tree a tap. The trunk already balances the taps,
# so no tap tree waits for another (-no_tree_balance), which would add
# chains of lone buffers to spare hold cells.
set cts_leaf_tool_args [concat $cts_tool_args -no_tree_balance]
