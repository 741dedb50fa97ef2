# ---------------------------------------------------------------------------
# layout_hooks.tcl   Layout steps that use the layout tool's own commands
# ---------------------------------------------------------------------------
# The flow scripts call these procedures where OpenROAD has no command of
# its own for the step. Another layout tool replaces this file.

# Keep a net's routing on one layer
proc hold_net_on_layer {net layer} {
  set_net_routing -layers $layer $net
}

# Bound the skew that the tree builder may spend on timing
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Keep the input port buffers through every later repair
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
