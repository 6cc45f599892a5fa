# ==============================================================================
# 6_clock_tree.tcl : clock trees and timing repair at both corners
# ==============================================================================

source flow/common/stage.tcl
source flow/tile/settings.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/clock_tree.tcl
source tools/layout_hooks.tcl

load_stage_at_corners $timing_corners

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $routing_layer_min-$routing_layer_max
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Every switching port behind a buffer of its own; the inputs that case
# analysis holds are left out by buffer_ports and get theirs by hand, if
# anything reads them
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $held_ports {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name ${port}_port -net_name ${port}_port
}
detailed_placement

build_clock_trees $clock_max_skew $clock_max_slew
buffer_bare_clocks $block $clock_ports $clock_root_buffer
detailed_placement

# Where the level plans it, the SRAM clock gates move up the tree so that
# each SRAM samples its inputs ahead of the registers that drive them
if {$macro_clock_advance > 0} {
  read_constraints_on_tree $clock_wire_layer
  estimate_parasitics -placement
  advance_macro_clocks $block clk_core $macro_clock_pin fast $macro_clock_advance $macro_clock_reach
  detailed_placement
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival
read_constraints_on_tree $clock_wire_layer
estimate_parasitics -placement
report_corner_slacks $timing_corners

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Scan shift paths: the functional mode holds scan_en at 0, so the shift
# mode's constraints are read for a hold repair of their own
set ::env(SIGNOFF_MODE) shift
read_constraints_on_tree $clock_wire_layer
repair_timing -hold -hold_margin $hold_margin
set ::env(SIGNOFF_MODE) func
read_constraints_on_tree $clock_wire_layer

detailed_placement
check_placement -verbose
global_connect
check_supplies $block

# The tree builder gives each SRAM a leaf buffer of its own on the register
# tree; no separate macro tree may clock them apart from their registers
estimate_parasitics -placement
check_macro_clock_arrival $block clk_core $macro_clock_pin $timing_corners $macro_clock_limit $macro_clock_advance

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

write_report $reports/6_clock_tree_timing.rpt {
  report_corner_slacks $timing_corners
  report_clock_skew
  report_clock_latency
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format short
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format short
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

save_stage
