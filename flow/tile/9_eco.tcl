# ==============================================================================
# 9_eco.tcl : repair on extracted wires of the routed tile
# ==============================================================================
# A round runs only where the extracted wires leave a setup, slew or
# capacitance violation or hold under the margin: repairs, legal placement of
# the changed cells, and routes of the touched nets alone.

source flow/common/stage.tcl
source flow/tile/settings.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
source tools/layout_hooks.tcl

load_stage_at_corners $timing_corners $clock_wire_layer

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $routing_layer_min-$routing_layer_max
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Case analysis holds scan_en and scan_mode, so the timer sees no slew on
# their buffer trees, but sign-off holds those nets to the slew limit all the
# same. Where the level asks for it, the limits are checked and repaired with
# the held ports switching, and the constraints read again afterwards.
proc with_held_ports_switching {body} {
  if {!$::held_port_repair} {
    return [uplevel 1 $body]
  }
  foreach port $::held_ports {
    unset_case_analysis [get_ports $port]
  }
  set result [uplevel 1 $body]
  read_constraints_on_tree $::clock_wire_layer
  return $result
}

proc eco_needed {corners hold_margin} {
  foreach corner $corners {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < $hold_margin} {
      return 1
    }
  }
  with_held_ports_switching {
    with_output_to_variable limits {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
  }
  return [regexp {VIOLATED} $limits]
}

extract_wires $results/9_eco_before.spef
report_corner_slacks $timing_corners

for {set round 1} {$round <= $eco_rounds && [eco_needed $timing_corners $hold_margin]} {incr round} {
  puts "ECO round $round"
  global_route -start_incremental
  with_held_ports_switching {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_hold_under_margin $hold_margin
  detailed_placement
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer $routing_layer_min \
    -top_routing_layer $routing_layer_max \
    -droute_end_iter $route_passes \
    -output_drc $reports/9_eco_drc.rpt
  puts "Router violations left: [count_route_violations $reports/9_eco_drc.rpt]"

  extract_wires $results/9_eco_round.spef
  report_corner_slacks $timing_corners
}

global_connect
check_supplies $block

save_stage
