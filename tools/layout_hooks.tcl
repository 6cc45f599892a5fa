# ==============================================================================
# layout_hooks.tcl : layout steps that take laypnr's own options
# ==============================================================================
# The stage scripts keep to OpenROAD's commands; where an option of laypnr's
# own serves, a procedure here stands for the step.

# Clock trees with a bound on all skew and on the slew at the register pins:
# without -max_skew the tree builder spends skew on timing
proc build_clock_trees {max_skew max_sink_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_sink_slew $max_sink_slew
}

# Hold repair of the ends under the margin alone: without -hold_missed_only
# the repair also pads every end that meets the margin narrowly
proc repair_hold_under_margin {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Trees on the named nets alone, with the same bounds; what drives these
# nets, such as a trunk built by hand, stays as it stands
proc build_clock_trees_on_nets {nets max_skew max_sink_slew} {
  clock_tree_synthesis -clk_nets $nets -max_skew $max_skew -max_sink_slew $max_sink_slew
}

# Repairs buffer only for the limits that sign-off holds. The router's own
# cures of nets that switching neighbours may disturb (resets, block inputs,
# wires over hardened blocks) strung chains of buffers along the top's AXI
# wires, which no limit asks for. The setting is kept in the database.
proc leave_out_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# Routing layers for the named nets, which global and detailed routing keep
# to and which the estimates of their wires then take; buffers that repairs
# put on these nets hand the range on to the nets behind them
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
