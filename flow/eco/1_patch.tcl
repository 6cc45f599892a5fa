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

read_top_corner_views $timing_corners
read_db $::env(START_DB)
read_constraints_on_tree $clock_wire_layer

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
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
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

# Legal placement moves only the new cells, within 20 um of their start
set eco_displacement 20
detailed_placement -max_displacement $eco_displacement
set moved_far {}
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  lappend moved_far [list $distance [$inst getName]]
}
set moved_far [lsort -integer -index 0 -decreasing $moved_far]
puts [format "Largest legalisation move: %.2f um (%s)" [expr {[lindex $moved_far 0 0] / 1000.0}] [lindex $moved_far 0 1]]
check_placement -verbose

dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
global_connect
check_supplies $block

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

set rerouted {}
dict for {name net} $touched {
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
report_corner_slacks $timing_corners
set new_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]] -filter "direction == output"]
write_report $reports/1_patch_timing.rpt {
  foreach corner $timing_corners {
    report_checks -through $new_pins -path_delay max -scenes $corner -group_path_count 10 -format end
    report_checks -through $new_pins -path_delay min -scenes $corner -group_path_count 10 -format end
    report_checks -through $new_pins -path_delay max -scenes $corner -fields {slew cap fanout}
  }
}

save_stage
