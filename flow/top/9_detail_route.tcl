# ==============================================================================
# 9_detail_route.tcl : detailed routes on M2 to M7
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
source flow/top/corners.tcl
source flow/top/repair.tcl

load_top_stage_at_corners $timing_corners $clock_wire_layer

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# The guides come from a route of the saved placement, as the last stage made
global_route -congestion_iterations $congestion_rounds

# Pins on M1 are reached from M2; M8 and M9 carry power alone
detailed_route \
  -bottom_routing_layer $routing_layer_min \
  -top_routing_layer $routing_layer_max \
  -droute_end_iter $route_passes \
  -output_drc $reports/9_route_drc.rpt

set violations [count_route_violations $reports/9_route_drc.rpt]
puts "Router violations left: $violations"

# Where the route settles with violations, the nets that it names lose their
# wires and are routed again around what stands. Two AXI nets once kept
# sharing one M7 track over a tile through every later pass.
for {set round 1} {$round <= $reroute_rounds && $violations} {incr round} {
  set nets [violation_nets $reports/9_route_drc.rpt]
  puts "Reroute $round: [llength $nets] nets, such as [lrange $nets 0 3]"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -bottom_routing_layer $routing_layer_min \
    -top_routing_layer $routing_layer_max \
    -droute_end_iter $route_passes \
    -output_drc $reports/9_route_drc.rpt
  set violations [count_route_violations $reports/9_route_drc.rpt]
  puts "Router violations left: $violations"
}

global_connect
check_supplies $block

save_stage
