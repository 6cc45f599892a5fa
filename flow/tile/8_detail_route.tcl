# ==============================================================================
# 8_detail_route.tcl : detailed routes on M1 to M6
# ==============================================================================

source flow/common/stage.tcl
source flow/tile/settings.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl

load_stage_at_corners $timing_corners $clock_wire_layer

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $routing_layer_min-$routing_layer_max
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# The guides come from a route of the saved placement, as the last stage made
global_route -congestion_iterations $congestion_rounds

# Pins on M1 are reached from M2; nothing is routed above the M6 supply pins
detailed_route \
  -bottom_routing_layer $routing_layer_min \
  -top_routing_layer $routing_layer_max \
  -droute_end_iter $route_passes \
  -output_drc $reports/8_route_drc.rpt

set violations [count_route_violations $reports/8_route_drc.rpt]
puts "Router violations left: $violations"

global_connect
check_supplies $block

save_stage
