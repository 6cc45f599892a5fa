# ==============================================================================
# 1_patch.tcl : change 1 on the routed top database
# ==============================================================================
# Applies the functional patch found from the patched synthesis to the routed,
# repaired top of the frozen flow: new gates beside the registers they feed,
# the swept gates and registers removed, and the touched nets routed again.
# No cell of the start database moves.

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
source flow/top/corners.tcl
source flow/top/clock_trunk.tcl
source flow/top/repair.tcl
source tools/layout_hooks.tcl

read_top_corner_views $timing_corners
read_db $::env(START_DB)
read_constraints_on_tree $clock_wire_layer
add_tile_hold_uncertainty $tile_hold_uncertainty

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

source $::env(ECO_PATCH)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    stage_error "the patch names instance $name, which the database does not hold"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_error "instance $inst_name has no pin $pin"
  }
  return $iterm
}

# Nets the patch names: its own new nets are made on first use
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {[string match eco_net_* $name]} {
    return [odb::dbNet_create $block $name]
  }
  stage_error "the patch names net $name, which the database does not hold"
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Every net whose pins change is routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched [$net getName] $net
  }
}

foreach item [dict get $patch disconnections] {
  set iterm [find_iterm [dict get $item instance] [dict get $item pin]]
  touch [$iterm getNet]
  $iterm disconnect
}

set added {}
foreach cell [dict get $patch cells_added] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    stage_error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend added $inst
  dict for {pin name} [dict get $cell pins] {
    set net [patch_net $name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

foreach item [dict get $patch connections] {
  set iterm [find_iterm [dict get $item instance] [dict get $item pin]]
  touch [$iterm getNet]
  $iterm disconnect
  set net [patch_net [dict get $item net]]
  $iterm connect $net
  touch $net
}

set removed 0
foreach name [dict get $patch cells_removed] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Nets that the removed cells leave without pins go with them
set emptied 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "Patch: [llength $added] cells added, $removed removed, $emptied nets emptied, [dict size $touched] nets touched"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to, which
# for the patch's gates are the registers they feed and the cells that drive
# them; cells joined only to new cells follow in a second pass
proc neighbour_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [dict get $placed [$neighbour getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed [dict create]
set start_cells [dict create]
set patch_cells [dict create]
foreach inst $added {
  dict set patch_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells [$inst getName]]} {
    continue
  }
  dict set start_cells [$inst getName] 1
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set waiting $added
for {set pass 1} {$pass <= 8 && [llength $waiting]} {incr pass} {
  set next {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq {}} {
      lappend next $inst
      continue
    }
    lassign $centre x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] $centre
  }
  set waiting $next
}
if {[llength $waiting]} {
  stage_error "[llength $waiting] new cells have no placed neighbour"
}

# Cells that the patch or its repair added
proc new_cells {block start_cells} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Legal placement moves only the new cells, within 20 um of their start;
# every start cell is locked meanwhile
set eco_displacement 20
proc legalise_new_cells {block start_cells displacement} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst isPlaced]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $displacement
  check_placement -verbose
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

legalise_new_cells $block $start_cells $eco_displacement
set moved_far {}
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  set box [$inst getBBox]
  lappend moved_far [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}] [$inst getName]]
}
set moved_far [lsort -integer -index 0 -decreasing $moved_far]
puts [format "Largest legalisation move: %.2f um (%s)" [expr {[lindex $moved_far 0 0] / 1000.0}] [lindex $moved_far 0 1]]

# ------------------------------------------------------------------------------
# Repair of the changed paths
# ------------------------------------------------------------------------------

# Repair may size and buffer only the new cells and the nets that the patch
# touched; every other cell and net is held
proc hold_start_design {block start_cells touched} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![string match eco_net_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc release_start_design {block} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

hold_start_design $block $start_cells $touched
estimate_parasitics -placement
report_corner_slacks $timing_corners
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
report_corner_slacks $timing_corners
release_start_design $block

# Hold at the position table pins that sign-off times shorter than this flow:
# on a working build of the frozen top it read the enable of the third table
# at -0.3 ps at FF, where this flow read +6.7 ps, so a delay cell goes in
# front of it
set hold_pins   {u_position_tables.u_table2.u_macro/ce_in}
set hold_buffer HB1xp67_ASAP7_75t_R
set index 0
foreach pin $hold_pins {
  incr index
  insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
}

legalise_new_cells $block $start_cells $eco_displacement
foreach inst [new_cells $block $start_cells] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "Cells added with the repair: [llength [new_cells $block $start_cells]]"

global_connect
check_supplies $block

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# Repair may have removed a touched net, so each is found again by name
set rerouted {}
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
set channel [open $reports/1_patch_nets.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel
puts "Nets routed again: [llength $rerouted]"

global_route -end_incremental
detailed_route \
  -bottom_routing_layer $routing_layer_min \
  -top_routing_layer $routing_layer_max \
  -droute_end_iter $route_passes \
  -output_drc $reports/1_patch_drc.rpt
set violations [count_route_violations $reports/1_patch_drc.rpt]
puts "Router violations left: $violations"
if {$violations} {
  stage_error "$violations router violations after the patch, see $reports/1_patch_drc.rpt"
}

# ------------------------------------------------------------------------------
# Timing of the changed paths
# ------------------------------------------------------------------------------

extract_wires $results/1_patch.spef
set ::extracted 1
report_corner_slacks $timing_corners

# Rounds on extracted wires while a path through a new cell misses setup or
# hold; the start design's own paths are as the frozen flow left them
proc new_output_pins {block start_cells} {
  return [get_pins -of_objects [get_cells [lmap inst [new_cells $block $start_cells] {$inst getName}]] \
    -filter "direction == output"]
}

proc patch_round_needed {corners margin pins} {
  foreach corner $corners {
    foreach {type limit} [list max 0 min $margin] {
      set paths [find_timing_paths -through $pins -path_delay $type -sort_by_slack -group_path_count 1 -scenes $corner]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < $limit} {
        puts "Patch path at $corner misses its $type limit by [expr {$limit - [get_property [lindex $paths 0] slack]}] ps"
        return 1
      }
    }
  }
  return 0
}

for {set round 1} {$round <= $eco_rounds && [patch_round_needed $timing_corners $hold_margin [new_output_pins $block $start_cells]]} {incr round} {
  puts "Patch repair round $round"
  global_route -start_incremental
  hold_start_design $block $start_cells $touched
  repair_timing -setup -setup_margin $setup_margin
  repair_hold_under_margin $hold_margin
  release_start_design $block
  legalise_new_cells $block $start_cells $eco_displacement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $routing_layer_min \
    -top_routing_layer $routing_layer_max \
    -droute_end_iter $route_passes \
    -output_drc $reports/1_patch_round_drc.rpt
  set violations [count_route_violations $reports/1_patch_round_drc.rpt]
  puts "Router violations left: $violations"
  if {$violations} {
    stage_error "$violations router violations after repair round $round"
  }
  extract_wires $results/1_patch_round.spef
  report_corner_slacks $timing_corners
}
set added [new_cells $block $start_cells]
puts "New cells in the end: [llength $added]"
set channel [open $reports/1_patch_cells.txt w]
foreach inst $added {
  set box [$inst getBBox]
  puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $channel
set new_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]] -filter "direction == output"]
write_report $reports/1_patch_timing.rpt {
  foreach corner $timing_corners {
    report_checks -through $new_pins -path_delay max -scenes $corner -group_path_count 10 -format end
    report_checks -through $new_pins -path_delay min -scenes $corner -group_path_count 10 -format end
    report_checks -through $new_pins -path_delay max -scenes $corner -fields {slew cap fanout}
  }
}

save_stage
