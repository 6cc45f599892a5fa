# ==============================================================================
# 8_global_route.tcl : global routes and repair on their wires
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/top/corners.tcl
source flow/top/clock_trunk.tcl
source flow/top/repair.tcl
source flow/top/spine_repeaters.tcl
source tools/layout_hooks.tcl

load_top_stage_at_corners $timing_corners $clock_wire_layer

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Where the level asks for it, every port's wire that crosses a tile, which
# no buffer may break, takes the port wire rule from the first route
if {$port_wire_first_route && [llength $port_wire_rule]} {
  create_ndr -name port_wire {*}$port_wire_rule
  set die [$block getDieArea]
  set port_wires 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
      continue
    }
    # Ports on the north and south edges, whose wires cross a tile
    set pin [$bterm getBBox]
    if {[$pin yMin] > [$die yMin] && [$pin yMax] < [$die yMax]} {
      continue
    }
    assign_ndr -ndr port_wire -net [$net getName]
    incr port_wires
  }
  puts "Port wires under the rule port_wire: $port_wires"
}

# Gcells crowded during the route go to a report; an overflow left at the
# end of either route fails the stage in its log check
global_route -congestion_report_file $reports/8_congestion.rpt -congestion_iterations $congestion_rounds -verbose

# ------------------------------------------------------------------------------
# Repair on the routes' wires
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set ::global_routed 1
report_corner_slacks $timing_corners
release_slow_planned_nets $block $planned_slew_release

repair_design
repair_design_with_held_ports $held_ports $clock_wire_layer
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_delay_cells $hold_margin
join_fences $block
detailed_placement

# The repaired placement is routed anew, which leaves no overflow that an
# incremental route would carry
global_route -congestion_report_file $reports/8_congestion_repaired.rpt -congestion_iterations $congestion_rounds -verbose

# Hold once more on the new routes, which moved a few ends back under the
# margin (scan_in[79] into tile 5 to -29 ps at FF), with the cells it adds
# routed incrementally
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold_with_delay_cells $hold_margin
join_fences $block
detailed_placement
global_route -end_incremental

check_placement -verbose
global_connect
check_supplies $block
check_over_tiles $block [tile_instances $block]
release_planned_nets $block

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_report $reports/8_global_route_timing.rpt {
  report_corner_slacks $timing_corners
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format short
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format short
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

save_stage
