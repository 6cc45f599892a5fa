# ==============================================================================
# 7_clock_tree.tcl : clk_core trunk, clock trees and timing repair
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/clock_tree.tcl
source flow/top/corners.tcl
source flow/top/clock_trunk.tcl
source flow/top/repair.tcl
source flow/top/spine_repeaters.tcl
source tools/layout_hooks.tcl

load_top_stage_at_corners $timing_corners

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set_wire_rc -clock -layer $clock_wire_layer

set geometry [floorplan_geometry]
lassign [dict get $geometry spine] spine_left spine_bottom spine_right spine_top
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set tiles [tile_instances $block]

# ------------------------------------------------------------------------------
# Tile clock gates
# ------------------------------------------------------------------------------

# Each tile's clock gate joins its clamp fence on the spine edge, at the
# tile's clock pin
set gates {}
set pin_x {}
dict for {tile inst} $tiles {
  set pin [$inst findITerm clk_core]
  set net [$pin getNet]
  set gate [[$net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    stage_error "u_tile$tile/clk_core is not driven by a clock gate of its own"
  }
  set x [microns [[$pin getBBox] xCenter]]
  set y [expr {$tile < 4 ? $spine_top - 1.0 : $spine_bottom + 0.5}]
  [$block findGroup clamp_$tile] addInst $gate
  $gate setLocation [dbu [expr {$x - [microns [[$gate getMaster] getWidth]] / 2}]] [dbu $y]
  $gate setPlacementStatus PLACED
  dict set gates $tile $gate
  dict set pin_x [expr {$tile % 4}] $x
}

# ------------------------------------------------------------------------------
# Position table clock gates
# ------------------------------------------------------------------------------

# A table that its wrapper clocks through a clock gate of its own gets that
# gate beside its clock pin, just outside its keep-out on the pin side:
# placed near its enable's logic, a gate drove its
# table's clock pin over 70 um of wire at 98 ps of slew
set moved_gates 0
foreach table [macros_of_master $block $table_cell] {
  set pin [$table findITerm $table_clock_pin]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [$driver getInst]
  if {$table_clock_gate_cell ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $table_clock_gate_cell]
  }
  set box [$pin getBBox]
  set gate_width [microns [[$gate getMaster] getWidth]]
  if {[pin_side $table] eq "west"} {
    set x [expr {[microns [[$table getBBox] xMin]] - $macro_halo - $gate_width - 0.5}]
  } else {
    set x [expr {[microns [[$table getBBox] xMax]] + $macro_halo + 0.5}]
  }
  $gate setLocation [dbu $x] [$box yCenter]
  $gate setPlacementStatus PLACED
  puts "Table clock gate [$gate getName] beside [$table getName]"
  incr moved_gates
}
if {$moved_gates} {
  detailed_placement
}

# ------------------------------------------------------------------------------
# clk_core trunk
# ------------------------------------------------------------------------------

# The port feeds the root buffer at the top of the middle channel. The root
# drives a branch buffer between each pair of tile columns and the register
# tree's root; each branch drives a tap buffer at the clock pins of its two
# columns, and each tap the clock gates of the north and the south tile.
set core_net [[$block findBTerm clk_core] getNet]
set sinks [$core_net getITerms]

set channel_middle [expr {([lindex [dict get $geometry columns] 2] + [lindex [dict get $geometry columns] 1]
                           + [dict get $geometry tile_width]) / 2}]
set root [clock_buffer clk_core_root $trunk_root_buffer $core_net $channel_middle [expr {$spine_bottom - 1.0}]]
[$block findGroup clock_root] addInst $root
set trunk_net [[$root findITerm Y] getNet]

# A branch buffer whose place falls on a position table pair stands on the
# pair's side toward the root: on the far side the root's wire to it passed
# 320 ps of slew at SS
set spans [spine_free_spans $block $geometry]
set west [clock_buffer clk_core_west $trunk_buffer $trunk_net \
  [free_x_toward $spans [expr {([dict get $pin_x 0] + [dict get $pin_x 1]) / 2}] $channel_middle] $spine_middle]
set east [clock_buffer clk_core_east $trunk_buffer $trunk_net \
  [free_x_toward $spans [expr {([dict get $pin_x 2] + [dict get $pin_x 3]) / 2}] $channel_middle] $spine_middle]
set registers [clock_buffer clk_core_registers $register_root_buffer $trunk_net $channel_middle $spine_middle]

set taps {}
foreach column {0 1 2 3} {
  set branch [expr {$column < 2 ? $west : $east}]
  set tap [clock_buffer clk_core_tap$column $tap_buffer [[$branch findITerm Y] getNet] \
    [dict get $pin_x $column] $spine_middle]
  dict set taps $column $tap
}

# Sinks to the taps: the clock gates to their column's tap, the registers
# and the position tables to the register tree
set moved 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {$inst eq $root} continue
  set target [[$registers findITerm Y] getNet]
  dict for {tile gate} $gates {
    if {$inst eq $gate} {
      set target [[[dict get $taps [expr {$tile % 4}]] findITerm Y] getNet]
    }
  }
  $iterm disconnect
  $iterm connect $target
  incr moved
}
puts "clk_core trunk: $moved sinks moved to the taps"

set trunk [concat [list $root $west $east $registers] [dict values $taps]]
detailed_placement
foreach inst [concat $trunk [dict values $gates]] {
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The register tree of clk_core under its root, and the small clk_ring tree
# from its port to the ring registers and the tiles' ring pins
build_clock_trees_on_nets [list [[[$registers findITerm Y] getNet] getName] clk_ring] \
  $clock_max_skew $clock_max_slew
detailed_placement

read_constraints_on_tree $clock_wire_layer
estimate_parasitics -placement

# Balance at the slow corner: the spine's registers against the tiles'
# registers, whose clock runs on inside the tile by its view's tree delay
set delays [balance_trunk $tiles $registers [list $west $east] slow $tile_balance_tolerance]
estimate_parasitics -placement
foreach corner $timing_corners {
  set offset [tile_offset $tiles $corner]
  puts [format "Tile balance at %s: the tiles' registers %+.1f ps from the spine's mean" $corner $offset]
  if {$corner eq "slow" && abs($offset) > $tile_balance_limit} {
    stage_error "the tiles' registers lie [format %.1f $offset] ps from the spine's at $corner"
  }
}

# Repairs leave the trunk, its delay cells and the port net as built
foreach inst [concat $trunk $delays] {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
set_dont_touch [get_nets [$core_net getName]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

report_corner_slacks $timing_corners

repair_design
repair_design_with_held_ports $held_ports $clock_wire_layer
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_delay_cells $hold_margin
join_fences $block
detailed_placement

estimate_parasitics -placement
check_table_clock_arrival $block clk_core $table_clock_pin $timing_corners $table_clock_limit

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

write_report $reports/7_clock_tree_timing.rpt {
  report_corner_slacks $timing_corners
  report_tree_figures $tiles $timing_corners
  report_clock_skew
  report_clock_latency
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format short
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format short
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# ------------------------------------------------------------------------------
# Scan shift hold
# ------------------------------------------------------------------------------

# The functional mode holds scan_en at 0, so the shift mode's constraints are
# read for a hold repair of their own. This comes last, since constraints
# read on top of others keep the shift mode's port delays.
read_shift_constraints $clock_wire_layer
estimate_parasitics -placement
repair_hold_with_delay_cells $hold_margin
repair_removal $hold_margin $removal_delay_cell 3
join_fences $block
detailed_placement
write_report $reports/7_clock_tree_shift.rpt {
  report_corner_slacks $timing_corners
}

check_placement -verbose
global_connect
check_supplies $block
check_over_tiles $block $tiles

save_stage
