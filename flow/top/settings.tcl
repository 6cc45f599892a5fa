# ==============================================================================
# settings.tcl : top level layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Tiles in two rows of four around the spine, whose height is set by the
# 84 um position table macros and a few rows of cells above and below them
set channel_width      12.0
set edge_margin         5.0
set spine_height       92.0
set die_aspect_range   {1.6 1.9}

# Every tile corner keeps a grid that lines the tiles' M3 and M5 pins and the
# cell sites up with the top's tracks and rows
set x_grid              0.432
set y_grid              0.270

# Position table pairs, left and right of the spine's middle by this share
# of the spine's width, with a hard keep-out around each table
set table_pair_offset   0.15
set macro_halo          2.0
# Strip along each table's pins that placement leaves for hold buffers
set table_pin_strip     5.4

# Fences: a band of the spine along each tile's pin edge for its clamps and
# pin buffers, and a strip by each edge's beam pins for one beam register
set clamp_band_depth   10.0
set beam_strip_width   24.0

# Cell of every clamp gate, as the power intent maps the isolation, and how
# far along its row a gate may stand from its tile pin. The reach spans a
# pair of position tables, which leave no row next to the pins above them.
set clamp_cell         AND2x2_ASAP7_75t_R
set clamp_pin_reach    30.0

set tap_distance       25.0

# ------------------------------------------------------------------------------
# Layers and pins
# ------------------------------------------------------------------------------

set routing_layer_min   M2
set routing_layer_max   M7
set clock_layer_min     M4

# AXI pins on M7 tracks over tiles 1 and 2, each pin every other track
set axi_pin_layer       M7
set axi_track_pitch     0.064
set axi_track_offset    0.016
set axi_pin_length      0.512
set axi_pin_width       0.032

# Other pins: horizontal layers on the west and east edges, vertical layers
# on the south edge, two tracks apart
set side_pin_layers     {M4 M6}
set south_pin_layers    {M3 M5}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.018
set m5_strap_width      0.120
set m5_strap_pitch      5.4
set m5_strap_offset     0.300
set m6_strap_width      0.288
set m6_strap_pitch      5.4
set m6_strap_offset     0.500
set m7_strap_width      0.544
set m7_strap_pitch     10.8
set m7_strap_offset     1.000

# M8 and M9 carry power alone: wide straps at the least spacing that their
# width allows
set top_strap_width     1.6
set top_strap_spacing   1.0
set top_strap_offset    1.0

# M7 straps over every tile, counted from the tile's lower left corner; the
# AXI pins over tiles 1 and 2 take the tracks between them
set tile_strap_width    0.544
set tile_strap_pitch   10.8
set tile_strap_offset   1.000
set tile_strap_keepout  0.100
set tile_grid_halo      1.0

# Cut pitches that keep the vias of wide straps apart as the rules ask
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114

# Bumps: pitch, pad side, and feed points along each strap under a pad
set bump_pitch         50.0
set bump_pad_size      16.0
set bump_feed_steps    {-6.0 0.0 6.0}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_limit    800
# Synchronizer stages stay plain flip-flops
set scan_skip_pattern   *sync_stage*
# Chains 0 to 6 hold the clk_core registers and chain 7 the clk_ring ones
set scan_chain_clocks   {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_ring}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The spine holds every cell at low density; a moderate target keeps each
# unit close to its pins and macros
set place_density       0.55
# Buffer of the ports that repair may not buffer, the cell that buffer_ports
# takes for the others
set port_buffer         BUFx3_ASAP7_75t_SL
set max_fanout          24
# Setup repair at placement aims this far past the clock, in ps
set setup_margin        20

# ------------------------------------------------------------------------------
# Geometry from the tile's abstract
# ------------------------------------------------------------------------------

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Die, core, spine and tile columns in um. The column pitch is snapped down,
# so that no channel grows past its width.
proc floorplan_geometry {} {
  set tile_master [[ord::get_db] findMaster ste_tile]
  if {$tile_master eq "NULL"} {
    stage_error "no ste_tile abstract is loaded"
  }
  set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
  set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

  set column_pitch [snap_down [expr {$tile_width + $::channel_width}] $::x_grid]
  set left [snap_up $::edge_margin $::x_grid]
  set bottom [snap_up $::edge_margin $::y_grid]
  set spine_bottom [snap_up [expr {$bottom + $tile_height}] $::y_grid]
  set spine_top [snap_up [expr {$spine_bottom + $::spine_height}] $::y_grid]
  set core_right [snap_up [expr {$left + 3 * $column_pitch + $tile_width}] $::x_grid]
  set core_top [snap_up [expr {$spine_top + $tile_height}] $::y_grid]
  set die_width [snap_up [expr {$core_right + $::edge_margin}] $::x_grid]
  set die_height [snap_up [expr {$core_top + $::edge_margin}] $::y_grid]

  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    lappend columns [expr {$left + $column * $column_pitch}]
  }

  return [dict create \
    tile_width $tile_width tile_height $tile_height \
    column_pitch $column_pitch channel [expr {$column_pitch - $tile_width}] \
    columns $columns \
    die [list 0 0 $die_width $die_height] \
    core [list $left $bottom $core_right $core_top] \
    north_row $spine_top south_row $bottom \
    spine [list $left $spine_bottom $core_right $spine_top]]
}

# Tile k: row k / 4 (0 north), column k mod 4 from the west; the south row
# is mirrored about the x axis, so that every pin edge faces the spine
proc tile_place {geometry tile} {
  set x [lindex [dict get $geometry columns] [expr {$tile % 4}]]
  if {$tile < 4} {
    return [list $x [dict get $geometry north_row] R0]
  }
  return [list $x [dict get $geometry south_row] MX]
}

# Tile instances by number
proc tile_instances {block} {
  set tiles {}
  foreach inst [macros_of_master $block ste_tile] {
    if {![regexp {^u_tile([0-7])$} [$inst getName] match tile]} {
      stage_error "tile instance [$inst getName] has no number"
    }
    dict set tiles $tile $inst
  }
  if {[dict size $tiles] != 8} {
    stage_error "found [dict size $tiles] tiles, not 8"
  }
  return $tiles
}

# ------------------------------------------------------------------------------
# Fences after repair
# ------------------------------------------------------------------------------

# Repair buffers join no fence, and legal placement would push them out of
# one. A buffer or inverter that repair left inside a fence, on a net of that
# fence's cells, its tile or its beam ports, joins it and stays in place.
set fence_anchors {u_tile0 clamp_0 u_tile1 clamp_1 u_tile2 clamp_2 u_tile3 clamp_3
                   u_tile4 clamp_4 u_tile5 clamp_5 u_tile6 clamp_6 u_tile7 clamp_7
                   beam_in_* beam_first beam_out_* beam_second}

proc anchor_fence {name} {
  foreach {pattern fence} $::fence_anchors {
    if {[string match $pattern $name]} {
      return $fence
    }
  }
  return ""
}

proc fences_reached {inst} {
  set reached {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict set reached [$group getName] 1
      }
      dict set reached [anchor_fence [[$other getInst] getName]] 1
    }
    foreach bterm [$net getBTerms] {
      dict set reached [anchor_fence [$bterm getName]] 1
    }
  }
  return [dict keys $reached]
}

proc fence_at {block inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach group [$block getGroups] {
    set region [lindex [[$group getRegion] getBoundaries] 0]
    if {$x >= [$region xMin] && $x <= [$region xMax] && $y >= [$region yMin] && $y <= [$region yMax]} {
      return $group
    }
  }
  return NULL
}

proc join_fences {block} {
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}
          || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set group [fence_at $block $inst]
      if {$group ne "NULL" && [$group getName] in [fences_reached $inst]} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "Fences: $joined repair cells joined"
}
