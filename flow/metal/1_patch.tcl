# ==============================================================================
# 1_patch.tcl : spare cells connected, touched nets routed again
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
source flow/top/corners.tcl

read_top_corner_views $timing_corners
read_db $::env(START_DB)
read_constraints_on_tree $clock_wire_layer

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

source $::env(METAL_PATCH)
foreach list {cells_added cells_removed} {
  if {[llength [dict get $patch $list]]} {
    stage_error "the patch lists [llength [dict get $patch $list]] $list, and this stage changes metal alone"
  }
}

# ------------------------------------------------------------------------------
# Cells of the start
# ------------------------------------------------------------------------------

# Every instance with its master, origin, orientation and status: the base
# layers that the patch must leave as they are
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}

set start_cells [cell_snapshot $block]
set channel [open $results/start_cells.txt w]
puts $channel [join $start_cells \n]
close $channel
puts "Start: [llength $start_cells] instances"

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    stage_error "the patch names instance $inst_name, which the database does not hold"
  }
  set iterm [$inst findITerm $pin]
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
  if {[string match metal_net_* $name]} {
    return [odb::dbNet_create $block $name]
  }
  stage_error "the patch names net $name, which the database does not hold"
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched [$net getName] $net
  }
}

# The spare stage leaves its cells and tie nets dont_touch, which would
# refuse every connection. The hold is lifted from each instance and net that
# the patch names for the edit and its routing, and put back after them.
set held {}
proc release {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

foreach item [concat [dict get $patch disconnections] [dict get $patch connections]] {
  set iterm [find_iterm [dict get $item instance] [dict get $item pin]]
  release [$iterm getInst]
  release [$iterm getNet]
  if {[dict exists $item net]} {
    release [[ord::get_db_block] findNet [dict get $item net]]
  }
}

foreach item [dict get $patch disconnections] {
  set iterm [find_iterm [dict get $item instance] [dict get $item pin]]
  touch [$iterm getNet]
  $iterm disconnect
}

foreach item [dict get $patch connections] {
  set iterm [find_iterm [dict get $item instance] [dict get $item pin]]
  touch [$iterm getNet]
  $iterm disconnect
  set net [patch_net [dict get $item net]]
  $iterm connect $net
  touch $net
}

# A freed gate's old output net keeps no pin, and goes with its wires
set emptied 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "Patch: [llength [dict get $patch connections]] pins connected, [llength [dict get $patch disconnections]] left open,\
  $emptied nets emptied, [dict size $touched] nets touched"

# The stage stops here, before any wire changes, if a cell was added,
# removed, resized, moved, turned or had its status changed
set patched_cells [cell_snapshot $block]
if {$patched_cells ne $start_cells} {
  set start_names [lmap cell $start_cells {lindex $cell 0}]
  set patched_names [lmap cell $patched_cells {lindex $cell 0}]
  puts "Instances: [llength $start_cells] at the start, [llength $patched_cells] after the patch"
  foreach cell $patched_cells {
    set index [lsearch -exact -sorted $start_names [lindex $cell 0]]
    if {$index < 0} {
      puts "Added: $cell"
    } elseif {[lindex $start_cells $index] ne $cell} {
      puts "Changed: [lindex $start_cells $index] -> $cell"
    }
  }
  foreach cell $start_cells {
    if {[lsearch -exact -sorted $patched_names [lindex $cell 0]] < 0} {
      puts "Removed: $cell"
    }
  }
  stage_error "the patch changes cells, which a metal-only change may not"
}
puts "Cells: [llength $patched_cells] instances, each with its start master, place and orientation"

check_supplies $block

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# Signal layers stop at M7, so the power straps of M8 and M9 keep every shape
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $reports/1_patch_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "Nets routed again: [dict size $touched]"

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

if {[cell_snapshot $block] ne $start_cells} {
  stage_error "routing changed cells of the start"
}

foreach object $held {
  $object setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

extract_wires $results/1_patch.spef
report_corner_slacks $timing_corners

save_stage
