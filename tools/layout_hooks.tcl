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
