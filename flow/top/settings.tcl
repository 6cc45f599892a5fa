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
# Outline frozen with the RTL; the floorplan stops if the derived die differs
set frozen_die         {684.72 422.01}

# Every tile corner keeps a grid that lines the tiles' M3 and M5 pins and the
# cell sites up with the top's tracks and rows
set x_grid              0.432
set y_grid              0.270

# Position table pairs, each centred on a channel between tile columns, with
# a hard keep-out around each table. A table takes the spine's height on M1
# to M4, and the channels carry the least traffic along the spine and have
# no tile pins beside them.
set table_pair_channels {1 3}
set table_cell          fakeram_256x128
set table_count         4
# Gap between pairs that share a channel, and the tables' lift above the
# spine's middle
set table_pair_gap      0
set table_lift          0
# Least space between the two tables of a pair
set table_pair_space    0
set macro_halo          2.0
# Strip along each table's pins that placement leaves for hold buffers, and
# its reach below the table's lower edge
set table_pin_strip     5.4
set table_strip_below   0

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

# Short rows at the top of the middle channel for the clk_core root buffers,
# kept clear of the tiles' grid halo
set clock_root_depth    2.16
set clock_root_inset    2.0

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

# M8 and M9 carry power alone: straps of M8's greatest width at the least
# spacing that it allows
set top_strap_width     2.0
set top_strap_spacing   1.0
set top_strap_offset    1.0
# Order of the nets across M8 and M9. The tiles draw about 590 mW at the peak
# workload and the top's own cells about 35 mW, so VDD_TRK and VSS take two
# straps in five each.
set top_strap_nets      {VSS VDD_TRK VSS VDD_TRK VDD}

# M7 straps over every tile, counted from the tile's lower left corner; the
# AXI pins over tiles 1 and 2 take the tracks between them. A tile's current
# runs along its 0.288 um M6 supply pins to the nearest M7 strap of the net:
# at a 10.8 um pitch up to 7.5 um of M6 cost 13 to 18 mV of the top's drop.
# At 2.7 um no point of a pin is more than 1.4 um from a strap of its net.
# Strap centres stand at the offset plus multiples of half the pitch, VSS
# first, so the tile's centre line lies 0.40 um from a VDD_TRK strap and
# 0.95 um from a VSS strap.
set tile_strap_width    0.544
set tile_strap_pitch    2.7
set tile_strap_offset   0.673
set tile_strap_keepout  0.100
set tile_grid_halo      1.0

# M6 straps cross each position table only in a band of this height
set table_m6_band      10.8

# Cut pitches that keep the vias of wide straps apart as the rules ask
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114

# Bumps: pitch, pad side, and feed points along each strap under a pad.
# Points 1.6 um apart cover the pad's whole length.
set bump_pitch         50.0
set bump_pad_size      16.0
set bump_feed_steps    {-7.2 -5.6 -4.0 -2.4 -0.8 0.8 2.4 4.0 5.6 7.2}
# The lattice's columns stand half a pitch either side of the die's middle
# line, which puts one over the middle of each pair of position tables and
# one within 17.7 um of each tile's centre line; its rows stand half a pitch
# either side of the spine's middle line, which puts one on each tile row's
# centre line.
set bump_column_offset 25.0
set bump_row_offset    25.0
# Over a tile the nets alternate in both directions, and VDD_TRK takes the
# site nearest the middle of the tile's centre line, where the drop check
# draws the tile's current. Column and row count from that site.
proc tile_bump_net {column row} {
  lindex {VDD_TRK VSS} [expr {($column + $row) % 2 != 0}]
}
# Over the spine VDD takes both rows of the column over the middle of each
# pair of position tables and VSS both rows of the columns either side,
# since the tables' supply pins were the worst points of both rails at the
# peak workload; elsewhere the nets alternate in both directions, VSS first.
proc spine_bump_net {column row x y} {
  set middles {}
  foreach table [macros_of_master [ord::get_db_block] $::table_cell] {
    set box [$table getBBox]
    lappend middles [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set middles [lsort -real $middles]
  set net ""
  foreach {first second} $middles {
    set distance [expr {abs(($first + $second) / 2 - $x)}]
    if {$distance <= $::bump_pitch / 2} {
      return VDD
    }
    if {$distance <= 1.5 * $::bump_pitch} {
      set net VSS
    }
  }
  if {$net ne ""} {
    return $net
  }
  lindex {VSS VDD} [expr {($column + $row) % 2}]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_limit    800
# Synchronizer stages stay plain flip-flops
set scan_skip_pattern   *sync_stage*
# Chains 0 to 6 hold the clk_core registers and chain 7 the clk_ring ones
set scan_chain_clocks   {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_ring}
# Width of the columns that each chain runs up and down, in um
set scan_column_width   8.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The spine holds every cell at low density; a moderate target keeps each
# unit close to its pins and macros
set place_density       0.55
# Buffer of the ports that repair may not buffer, the cell that buffer_ports
# takes for the others
set port_buffer         BUFx3_ASAP7_75t_SL
set beam_input_buffer   HB4xp67_ASAP7_75t_R
set max_fanout          24
# Setup repair at placement aims this far past the clock, in ps, and repair
# on the routed wires as far unless the level says otherwise
set setup_margin        20
set eco_setup_margin    $setup_margin
# Planned repeaters along the spine: the beam bus between its registers and
# every net to all eight tiles
set spine_repeater      BUFx16f_ASAP7_75t_L
set tile_repeater       BUFx16f_ASAP7_75t_L
set spine_inverter      INVx13_ASAP7_75t_L
set beam_inverter       INVx8_ASAP7_75t_L
set planned_net_layers  M3-M7
# Loads of a planned net within this many um of its driver stay on it, and
# no planned span is longer than this many um along the spine
set driver_reach        40.0
set repeater_span       180.0
# Repeaters beside a position table pair keep this far, in um, from the
# strip along the pair's pins; at 1 um a run left two scan port wires on one
# M7 track over tile 7, beside the eastern pair
set stop_clearance      4.0
# Planned nets stay held from repair up to global routing, where those with
# a pin over this slew, in ps, 75% of the kit's 320 ps limit, are released
set planned_slew_release 240

# ------------------------------------------------------------------------------
# Clock trees and timing repair
# ------------------------------------------------------------------------------

# Stages from the clock tree on time both corners of the specification
set timing_corners      {slow fast}
# Tree estimates take M5's values, not the platform's clock wire figure
set clock_wire_layer    M5
# clk_core trunk: the root buffer in the middle channel, a branch buffer
# midway to each pair of tile columns, a tap buffer on the spine's middle
# line at each column's clock pins, and a root for the register tree
set trunk_root_buffer   BUFx16f_ASAP7_75t_L
set trunk_buffer        BUFx16f_ASAP7_75t_L
set tap_buffer          BUFx12f_ASAP7_75t_L
set register_root_buffer BUFx12f_ASAP7_75t_L
# Delay cells ahead of the register root or the branch buffers, so that the
# spine's registers see the clock when the tiles' registers do
set delay_buffer        BUFx4_ASAP7_75t_L
# Limits on the trees, in ps: skew over the registers of each tree, slew at
# the register pins, the balance of the spine's mean arrival against the
# tiles' registers at the slow corner
set clock_max_skew      40
set clock_max_slew      50
set tile_balance_limit  30
set tile_balance_tolerance 15
# Position table clock pins stay within this many ps of the registers' mean
set table_clock_pin     clk
# Cell that a table's own clock gate takes, where the level names one
set table_clock_gate_cell {}
set table_clock_limit   40
# Hold repair aims this far past the hold checks, in ps, and may use the
# kit's delay cells
set hold_margin         6
set hold_delay_cells    {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Hold uncertainty at the tiles' clock pins in the routed repair, in ps: the
# clock's own 8, since the tiles' views carry their extracted wires and read
# hold at the tile's inputs within 1 ps of flat timing
set tile_hold_uncertainty 8
# Ports that case analysis holds in every mode, whose nets still switch
set held_ports          {scan_en scan_mode}
# Delay cell ahead of a reset pin whose removal check misses
set removal_delay_cell  BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router. Every net that passes a position table pair runs on M6 over the
# tables or in the narrow strips beside them. At 0.1 on every layer about
# 1,900 gcell edges there stayed one track over, and 770 with 0.05 on the
# horizontal layers, all over the western pair. With none on M6 two edges
# stayed over at the corner of tile 5 below that pair, and the horizontal
# layers keep none.
set layer_adjustments   {M2 0.0 M3 0.1 M4 0.0 M5 0.1 M6 0.0 M7 0.1}
set congestion_rounds   50
# Detailed routing stops after this many passes, and the nets of what is
# left are routed again from scratch in up to this many rounds
set route_passes        16
set reroute_rounds      2
# No repair round after the port wires' route unless the level asks for one
set port_wire_repair    0
set eco_rounds          2
set eco_slew_margin     10
# Rule of create_ndr for the wires from an input port to its buffer whose
# slew at the buffer reads over port_wire_slew ps on the routed top; empty
# leaves them at the default rule
set port_wire_rule      {}
set port_wire_slew      200
# 1 gives every port wire across a tile the rule from the first route on
set port_wire_first_route 0

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set report_corners      {slow typical fast}
set filler_cells        {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                         DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                         FILLERxp5_ASAP7_75t_*}
set clock_slew_limit    60

# ------------------------------------------------------------------------------
# Variant
# ------------------------------------------------------------------------------

# A variant of the block (the 1.1 GHz grade) changes some of the values above
# in a file of its own, which make names
if {[info exists ::env(TOP_VARIANT_SETTINGS)] && $::env(TOP_VARIANT_SETTINGS) ne ""} {
  source $::env(TOP_VARIANT_SETTINGS)
}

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
