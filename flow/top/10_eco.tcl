# ==============================================================================
# 10_eco.tcl : repair on extracted wires of the routed top
# ==============================================================================
# A round runs only where the extracted wires leave a setup, slew or
# capacitance violation or hold under the margin: repairs, legal placement of
# the changed cells, and routes of the touched nets alone.

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
source flow/top/corners.tcl
source flow/top/clock_trunk.tcl
source flow/top/repair.tcl
source tools/layout_hooks.tcl

load_top_stage_at_corners $timing_corners $clock_wire_layer
add_tile_hold_uncertainty $tile_hold_uncertainty

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# The limits count with the held ports switching, as sign-off counts them
proc eco_needed {corners hold_margin} {
  foreach corner $corners {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < $hold_margin} {
      return 1
    }
  }
  foreach port $::held_ports {
    unset_case_analysis [get_ports $port]
  }
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  read_constraints_on_tree $::clock_wire_layer
  add_tile_hold_uncertainty $::tile_hold_uncertainty
  return [regexp {VIOLATED} $limits]
}

extract_wires $results/10_eco_before.spef
set ::extracted 1
report_corner_slacks $timing_corners

for {set round 1} {$round <= $eco_rounds && [eco_needed $timing_corners $hold_margin]} {incr round} {
  puts "ECO round $round"
  global_route -start_incremental
  # Sign-off extracts its own wires and read a planned repeater's input 21 ps
  # over the slew limit where this stage read it just under, so repair keeps
  # a margin
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_design_with_held_ports $held_ports $clock_wire_layer
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold_under_margin $hold_margin
  join_fences $block
  detailed_placement
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer $routing_layer_min \
    -top_routing_layer $routing_layer_max \
    -droute_end_iter $route_passes \
    -output_drc $reports/10_eco_drc.rpt
  puts "Router violations left: [count_route_violations $reports/10_eco_drc.rpt]"

  extract_wires $results/10_eco_round.spef
  report_corner_slacks $timing_corners
}

# ------------------------------------------------------------------------------
# Port wires
# ------------------------------------------------------------------------------

# A port's wire to its buffer crosses a tile on M7 and no buffer may stand on
# it, so repair cannot mend its slew. Where the level gives a rule, each input
# port's wire whose slew at its buffer reads over port_wire_slew is routed
# again under it.
proc slow_port_nets {block slew_limit} {
  foreach port $::held_ports {
    unset_case_analysis [get_ports $port]
  }
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $slew_limit} {
      lappend nets $net
    }
  }
  read_constraints_on_tree $::clock_wire_layer
  add_tile_hold_uncertainty $::tile_hold_uncertainty
  return $nets
}

if {[llength $port_wire_rule]} {
  set nets [slow_port_nets $block $port_wire_slew]
  puts "Port wires over $port_wire_slew ps: [llength $nets]"
  if {[llength $nets]} {
    if {[$block findNonDefaultRule port_wire] eq "NULL"} {
      create_ndr -name port_wire {*}$port_wire_rule
    }
    global_route -start_incremental
    foreach net $nets {
      puts "  [$net getName] under the rule port_wire"
      assign_ndr -ndr port_wire -net [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental

    detailed_route \
      -bottom_routing_layer $routing_layer_min \
      -top_routing_layer $routing_layer_max \
      -droute_end_iter $route_passes \
      -output_drc $reports/10_eco_port_drc.rpt
    set violations [count_route_violations $reports/10_eco_port_drc.rpt]
    puts "Router violations left: $violations"

    # Wide wires beside each other at the pin pitch can end touching, which
    # extraction refuses; their nets are routed again, as in the detailed
    # routing stage
    for {set round 1} {$round <= $reroute_rounds && $violations} {incr round} {
      set rerouted [violation_nets $reports/10_eco_port_drc.rpt]
      puts "Port wire reroute $round: [llength $rerouted] nets, such as [lrange $rerouted 0 3]"
      # Two wide wires that the router keeps on one track stay shorted however
      # often they are routed again, so the last round routes all but the
      # first of the nets in a violation at the default rule, on new guides
      set last [expr {$round == $reroute_rounds}]
      if {$last} {
        global_route -start_incremental
      }
      set kept_rule 0
      foreach name $rerouted {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          if {$last} {
            if {$kept_rule} {
              puts "  $name back to the default rule"
              $net setNonDefaultRule NULL
            }
            set kept_rule 1
          }
          odb::dbWire_destroy [$net getWire]
        }
      }
      if {$last} {
        global_route -end_incremental
      }
      detailed_route \
        -bottom_routing_layer $routing_layer_min \
        -top_routing_layer $routing_layer_max \
        -droute_end_iter $route_passes \
        -output_drc $reports/10_eco_port_drc.rpt
      set violations [count_route_violations $reports/10_eco_port_drc.rpt]
      puts "Router violations left: $violations"
    }
    if {$violations} {
      stage_error "$violations router violations after the port wires' route, see $reports/10_eco_port_drc.rpt"
    }

    extract_wires $results/10_eco_port.spef
    report_corner_slacks $timing_corners
    puts "Port wires over $port_wire_slew ps after: [llength [slow_port_nets $block $port_wire_slew]]"

    # The rerouted wires change the hold of their inputs' paths and the
    # coupling of the wires beside them, so where the level asks for it one
    # more repair round follows on the extracted wires
    if {$port_wire_repair && [eco_needed $timing_corners $hold_margin]} {
      puts "ECO round after the port wires"
      global_route -start_incremental
      repair_timing -setup -setup_margin $eco_setup_margin
      repair_hold_under_margin $hold_margin
      join_fences $block
      detailed_placement
      global_route -end_incremental

      detailed_route \
        -bottom_routing_layer $routing_layer_min \
        -top_routing_layer $routing_layer_max \
        -droute_end_iter $route_passes \
        -output_drc $reports/10_eco_port_repair_drc.rpt
      set violations [count_route_violations $reports/10_eco_port_repair_drc.rpt]
      puts "Router violations left: $violations"
      if {$violations} {
        stage_error "$violations router violations after the repair round, see $reports/10_eco_port_repair_drc.rpt"
      }
      extract_wires $results/10_eco_port_repair.spef
      report_corner_slacks $timing_corners
    }
  }
}

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Hold and removal of the shift mode on the extracted wires; reset ports are
# timed inputs in this mode. This comes last, since constraints read on top
# of others keep the shift mode's port delays.
read_shift_constraints $clock_wire_layer
add_tile_hold_uncertainty $tile_hold_uncertainty
report_corner_slacks $timing_corners
set shift_hold [tcl::mathfunc::min {*}[lmap corner $timing_corners {sta::worst_slack -min -scene $corner}]]
if {$shift_hold < $hold_margin || [llength [removal_misses $hold_margin]]} {
  puts "Shift mode round"
  global_route -start_incremental
  repair_hold_under_margin $hold_margin
  repair_removal $hold_margin $removal_delay_cell 3
  join_fences $block
  detailed_placement
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer $routing_layer_min \
    -top_routing_layer $routing_layer_max \
    -droute_end_iter $route_passes \
    -output_drc $reports/10_eco_shift_drc.rpt
  puts "Router violations left: [count_route_violations $reports/10_eco_shift_drc.rpt]"

  extract_wires $results/10_eco_shift.spef
  report_corner_slacks $timing_corners
  set pins [removal_misses 0]
  if {[llength $pins]} {
    puts "Removal still missed in shift mode at [llength $pins] pins"
  }
}

global_connect
check_supplies $block
check_over_tiles $block [tile_instances $block]

save_stage
