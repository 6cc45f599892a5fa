# ==============================================================================
# 2_final.tcl : final database of the metal-only change, fill kept
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/clock_tree.tcl
source flow/common/routing.tcl
source flow/top/corners.tcl
source flow/top/clock_trunk.tcl

load_top_stage_at_corners $report_corners $clock_wire_layer

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set tiles [tile_instances $block]

# ------------------------------------------------------------------------------
# Cells and fill as at the start
# ------------------------------------------------------------------------------

# The top's own final stage places fill in every free site. The start's fill
# already stands around its spares, and a metal-only change keeps it, so this
# stage places none and holds every instance to the start's list that the
# patch stage wrote.
set cells {}
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  lappend cells [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
  foreach pattern $filler_cells {
    if {[string match $pattern $master]} {
      incr fill
      break
    }
  }
}
set channel [open $results/start_cells.txt]
set start_text [string trim [read $channel]]
close $channel
if {[join [lsort -index 0 $cells] \n] ne $start_text} {
  stage_error "the instances differ from the start's list, $results/start_cells.txt"
}
puts "Cells: [llength $cells] instances as at the start, $fill of them fill"

check_placement -verbose
check_supplies $block
foreach net {VDD VDD_TRK VSS} {
  check_power_grid -net $net -dont_require_terminals
}
check_over_tiles $block $tiles

# The router's own check, fill included, must find nothing
drt::check_drc -output_file $reports/2_final_drc.rpt
set violations [count_route_violations $reports/2_final_drc.rpt]
if {$violations} {
  stage_error "$violations router violations in the final layout, see $reports/2_final_drc.rpt"
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage
write_def $results/final.def
write_verilog $results/final.v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_wires $results/final.spef
foreach corner $report_corners {
  file copy -force $results/final.spef $results/final_$corner.spef
}

lassign [worst_register_clock_slew typical] clock_slew clock_slew_pin
puts [format "Worst clock slew at a register, typical corner: %.1f ps at %s" $clock_slew $clock_slew_pin]
if {$clock_slew > $clock_slew_limit} {
  stage_error "clock slew of $clock_slew ps at $clock_slew_pin, over $clock_slew_limit ps"
}

write_report $reports/2_final_timing.rpt {
  report_corner_slacks $report_corners
  report_tree_figures $tiles $report_corners
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format short
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format short
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
