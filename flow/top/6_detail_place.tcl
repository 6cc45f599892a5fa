# ==============================================================================
# 6_detail_place.tcl : legal placement and placed timing
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl
source flow/common/checks.tcl

load_stage

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# Legal placement first, so that the repairs see the wires that the fences
# leave, then legal placement of what they changed
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
join_fences $block
detailed_placement

# Setup repair once more on the legal placement, since legalizing the first
# repair's buffers near the tile edges can move them off their paths
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_fences $block
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $block
foreach net {VDD VDD_TRK VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Timing at the slow corner with estimated wires and ideal clocks
estimate_parasitics -placement
write_report $reports/6_detail_place_timing.rpt {
  report_wns
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

save_stage
write_verilog $results/6_detail_place.v
