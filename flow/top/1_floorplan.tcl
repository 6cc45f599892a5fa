# ==============================================================================
# 1_floorplan.tcl : die, tiles, position tables, rows and fences
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl
source flow/common/checks.tcl

load_netlist

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

set geometry [floorplan_geometry]
initialize_floorplan -site asap7sc7p5t \
  -die_area [dict get $geometry die] \
  -core_area [dict get $geometry core]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

lassign [dict get $geometry die] die_left die_bottom die_right die_top
set die_aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
puts [format "Die %.3f x %.3f um, aspect %.3f, tile %.3f x %.3f um, channels %.3f um" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $die_aspect \
  [dict get $geometry tile_width] [dict get $geometry tile_height] [dict get $geometry channel]]
lassign $frozen_die frozen_width frozen_height
if {abs($die_right - $die_left - $frozen_width) > 0.001 || abs($die_top - $die_bottom - $frozen_height) > 0.001} {
  stage_error "die [expr {$die_right - $die_left}] x [expr {$die_top - $die_bottom}] um differs from the frozen outline $frozen_die"
}
lassign $die_aspect_range least_aspect most_aspect
if {$die_aspect < $least_aspect || $die_aspect > $most_aspect} {
  stage_error "die aspect $die_aspect lies outside $die_aspect_range; change the tile's aspect"
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

set tiles [tile_instances $block]
dict for {tile inst} $tiles {
  lassign [tile_place $geometry $tile] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Position tables
# ------------------------------------------------------------------------------

# Back-to-back pairs centred on channels between tile columns; each table's
# pins face out of its pair
set tables [macros_of_master $block $table_cell]
if {[llength $tables] != $table_count} {
  stage_error "found [llength $tables] position tables, not $table_count"
}

lassign [dict get $geometry spine] spine_left spine_bottom spine_right spine_top
set table_master [[lindex $tables 0] getMaster]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set table_y [expr {($spine_bottom + $spine_top - $table_height) / 2 + $table_lift}]
set columns [dict get $geometry columns]
set tile_width [dict get $geometry tile_width]

# A channel named more than once takes that many pairs side by side,
# centred on it, with the level's gap between pairs
set pair_middles {}
foreach channel [lsort -unique -integer $table_pair_channels] {
  set middle [expr {([lindex $columns [expr {$channel - 1}]] + $tile_width + [lindex $columns $channel]) / 2}]
  set count [llength [lsearch -all $table_pair_channels $channel]]
  for {set pair 0} {$pair < $count} {incr pair} {
    lappend pair_middles [expr {$middle + ($pair - ($count - 1) / 2.0) * (2 * $table_width + $table_pair_gap)}]
  }
}

foreach pair_middle $pair_middles {west east} $tables {
  set west_x [snap_down [expr {$pair_middle - $table_width}] $x_grid]
  place_macro_snapped $west $west_x $table_y R0
  place_macro_snapped $east [snap_up [expr {$west_x + $table_width + $table_pair_space}] $x_grid] $table_y MY
}

# Room along each table's pins for the hold buffers of its inputs
foreach table $tables {
  add_pin_strip $block $table $macro_halo $table_pin_strip $table_strip_below
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Standard cells stand in the spine alone, but for the clk_core root rows
# below: every top cell stays on VDD, and neither repair buffers nor any
# other cell can land over a tile or in a channel, where only the top's M7
# wires cross
set spine_low [dbu $spine_bottom]
set spine_high [dbu $spine_top]
set root_low [dbu [expr {$spine_bottom - $clock_root_depth}]]
set root_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $root_low && [$box yMax] <= $spine_low} {
    lappend root_rows [list [$row getName] [$row getSite] [$box yMin] [$row getOrient]]
  }
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    odb::dbRow_destroy $row
  }
}

# Clock root: short rows at the top of the middle channel, where clk_core
# comes up from its south pin, for its root buffers alone
set root_left [expr {[lindex $columns 1] + [dict get $geometry tile_width] + $clock_root_inset}]
set root_right [expr {[lindex $columns 2] - $clock_root_inset}]
foreach entry $root_rows {
  lassign $entry name site y orient
  set site_width [$site getWidth]
  set core_left [dbu [lindex [dict get $geometry core] 0]]
  set x [expr {$core_left + int(ceil(double([dbu $root_left] - $core_left) / $site_width)) * $site_width}]
  set sites [expr {([dbu $root_right] - $x) / $site_width}]
  odb::dbRow_create $block clock_root_$name $site $x $y $orient HORIZONTAL $sites $site_width
}

tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

proc cells_of_pins {pins} {
  set cells {}
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set cells [get_full_name $inst] 1
    }
  }
  return [dict keys $cells]
}

# Cells of a fence stay inside it and all others outside; the global
# placement stage adds the buffers that repair puts on a fence's nets
proc fence {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Fence %-11s %5d cells in %.1f %.1f %.1f %.1f" $name $count $x1 $y1 $x2 $y2]
}

set middle_bottom [expr {$spine_bottom + $clamp_band_depth}]
set middle_top [expr {$spine_top - $clamp_band_depth}]

# Clamps: every tile output pin drives exactly one clamp gate, of the cell
# that the power intent names. Each gate stands fixed on the spine row next
# to its pin, and neither the pin's net nor the gate may be changed by
# repair, so that nothing stands between a tile output and its clamp. The
# rest of each clamp instance (the enables and their buffers) takes a band
# of the spine along the tile's pin edge.
set clamp_rows {}
foreach row [$block getRows] {
  lappend clamp_rows [list $row [[$row getBBox] yMin]]
}

# Occupied spans at each row height, from the taps and endcaps placed so far
set row_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Left edge of the free spot of the given width nearest to x in one row,
# within limit of it and between left and right, or "" where there is none
proc free_spot {row x width limit left right} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set spans {}
  if {[dict exists $::row_spans [$box yMin]]} {
    set spans [dict get $::row_spans [$box yMin]]
  }

  # The wanted place, and each place that touches a taken span or a row end
  set candidates [list [expr {$origin + round(double($x - $origin) / $site) * $site}] \
    [$box xMin] [expr {$origin + int(floor(double([$box xMax] - $width - $origin) / $site)) * $site}]]
  foreach span $spans {
    lassign $span low high
    lappend candidates [expr {$origin + int(ceil(double($high - $origin) / $site)) * $site}]
    lappend candidates [expr {$origin + int(floor(double($low - $width - $origin) / $site)) * $site}]
  }

  set best ""
  foreach candidate $candidates {
    set distance [expr {abs($candidate - $x)}]
    if {$distance > $limit || $candidate < max([$box xMin], $left) || $candidate + $width > min([$box xMax], $right)} {
      continue
    }
    if {$best ne "" && $distance >= abs($best - $x)} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $candidate
    }
  }
  return $best
}

set clamp_gates 0
set clamp_swaps 0
dict for {tile inst} $tiles {
  set tile_box [$inst getBBox]
  if {$tile < 4} {
    set edge [$tile_box yMin]
    set rows [lsort -integer -decreasing -index 1 [lmap pair $clamp_rows {
      if {[lindex $pair 1] >= $edge || [lindex $pair 1] < $edge - [dbu $clamp_band_depth]} continue
      set pair
    }]]
  } else {
    set edge [$tile_box yMax]
    set rows [lsort -integer -increasing -index 1 [lmap pair $clamp_rows {
      if {[lindex $pair 1] < $edge || [lindex $pair 1] >= $edge + [dbu $clamp_band_depth]} continue
      set pair
    }]]
  }

  # Output pins from west to east
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins [list $iterm [[$iterm getBBox] xCenter]]
  }

  foreach pair [lsort -integer -index 1 $pins] {
    lassign $pair iterm pin_x
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set loads [lmap other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      $other getInst
    }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      stage_error "u_tile$tile/$pin drives [llength $loads] cells and [llength [$net getBTerms]] ports, not one clamp gate"
    }
    set gate [lindex $loads 0]
    set master [$gate getMaster]

    # Synthesis may map a clamp gate to another threshold flavour of the same
    # AND gate where a port path is short of slack; the power intent names
    # one cell, which has the same footprint and function
    if {[string match "u_clamp$tile.*" [$gate getName]] && [$master getName] ne $clamp_cell
        && [string map {_L {} _SL {} _R {}} [$master getName]] eq [string map {_R {}} $clamp_cell]} {
      $gate swapMaster [[ord::get_db] findMaster $clamp_cell]
      set master [$gate getMaster]
      incr clamp_swaps
    }
    if {![string match "u_clamp$tile.*" [$gate getName]] || [$master getName] ne $clamp_cell} {
      stage_error "u_tile$tile/$pin drives [$gate getName] ([$master getName]), not a $clamp_cell of u_clamp$tile"
    }

    # Spot of the least distance from the pin, over the rows of the band
    set width [$master getWidth]
    set wanted [expr {$pin_x - $width / 2}]
    set best ""
    set best_distance 0
    foreach row_pair $rows {
      lassign $row_pair row row_low
      set row_distance [expr {$tile < 4 ? $edge - $row_low : $row_low - $edge}]
      if {$best ne "" && $row_distance >= $best_distance} {
        break
      }
      set x [free_spot $row $wanted $width [dbu $clamp_pin_reach] [$tile_box xMin] [$tile_box xMax]]
      if {$x ne "" && ($best eq "" || abs($x - $wanted) + $row_distance < $best_distance)} {
        set best [list $row $row_low $x]
        set best_distance [expr {abs($x - $wanted) + $row_distance}]
      }
    }
    if {$best eq ""} {
      stage_error "no row within reach of u_tile$tile/$pin has room for its clamp gate"
    }
    lassign $best row row_low x
    $gate setOrient [$row getOrient]
    $gate setLocation $x $row_low
    $gate setPlacementStatus FIRM
    dict lappend row_spans $row_low [list $x [expr {$x + $width}]]
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
    incr clamp_gates
  }
}
puts "Clamps: $clamp_gates gates placed next to their tile pins, $clamp_swaps of them given the clamp cell"

dict for {tile inst} $tiles {
  set tile_box [$inst getBBox]
  set x1 [microns [$tile_box xMin]]
  set x2 [microns [$tile_box xMax]]
  if {$tile < 4} {
    set band [list $x1 $middle_top $x2 $spine_top]
  } else {
    set band [list $x1 $spine_bottom $x2 $middle_bottom]
  }
  set clamps [lmap inst [$block getInsts] {
    if {![string match "u_clamp$tile.*" [$inst getName]]} continue
    $inst getName
  }]
  fence clamp_$tile $band $clamps
}

# Beam bus: the first register in a strip by the west pins, the second in a
# strip by the east pins, so that the middle segment crosses the spine
set beam_first [cells_of_pins [get_fanout -from [get_ports beam_in_*] -endpoints_only]]
set beam_second [cells_of_pins [get_fanin -to [get_ports beam_out_*] -startpoints_only]]
fence beam_first [list $spine_left $middle_bottom [expr {$spine_left + $beam_strip_width}] $middle_top] \
  $beam_first
fence beam_second [list [expr {$spine_right - $beam_strip_width}] $middle_bottom $spine_right $middle_top] \
  $beam_second

# The clock tree stage puts the clk_core root buffers into this fence
fence clock_root [list $root_left [expr {$spine_bottom - $clock_root_depth}] $root_right $spine_bottom] {}

check_macros $block {R0 MX MY}

save_stage
