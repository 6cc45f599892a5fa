# ==============================================================================
# 5_detail_place.tcl : legal placement and placed timing
# ==============================================================================

source flow/common/stage.tcl
source flow/tile/settings.tcl
source flow/common/floorplan.tcl
source flow/common/checks.tcl

load_stage

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $routing_layer_min-$routing_layer_max

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $block
check_grid

# Timing at the slow corner with estimated wires and ideal clocks
estimate_parasitics -placement
write_report $reports/5_detail_place_timing.rpt {
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format short
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

save_stage
write_verilog $results/5_detail_place.v
