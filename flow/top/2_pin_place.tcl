# ==============================================================================
# 2_pin_place.tcl : ports on the edges that their data flow reaches
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl

load_stage

set block [ord::get_db_block]
set geometry [floorplan_geometry]
lassign [dict get $geometry die] die_left die_bottom die_right die_top
lassign [dict get $geometry spine] spine_left spine_bottom spine_right spine_top
set columns [dict get $geometry columns]
set tile_width [dict get $geometry tile_width]

# Port names matching each pattern in turn, bus bits in index order
proc expand_ports {patterns} {
  set all [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]]
  set names {}
  foreach pattern $patterns {
    set found [lmap name $all {
      if {![name_matches $pattern $name] || $name in $names} continue
      set name
    }]
    if {![llength $found]} {
      stage_error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# ------------------------------------------------------------------------------
# AXI, north edge on M7
# ------------------------------------------------------------------------------

# The AXI ports sit over tiles 1 and 2, centred on the channel between them,
# and run straight south on M7 to the manager in the middle of the spine.
# Read ports go over tile 1 and write ports over tile 2, each pin on every
# other M7 track between the tile's own M7 straps.
set tile1_left [lindex $columns 1]
set tile2_right [expr {[lindex $columns 2] + $tile_width}]
set middle [expr {($tile1_left + $tile2_right) / 2}]

proc on_tile_strap {x tile_left} {
  set reach [expr {$::tile_strap_width / 2 + $::tile_strap_keepout + $::axi_pin_width / 2}]
  set half_pitch [expr {$::tile_strap_pitch / 2}]
  set from_first [expr {$x - $tile_left - $::tile_strap_offset}]
  set from_nearest [expr {$from_first - round($from_first / $half_pitch) * $half_pitch}]
  return [expr {abs($from_nearest) < $reach}]
}

set west_slots {}
set east_slots {}
set first_track [expr {int(ceil(($tile1_left + 1.0 - $axi_track_offset) / $axi_track_pitch))}]
set last_track [expr {int(floor(($tile2_right - 1.0 - $axi_track_offset) / $axi_track_pitch))}]
for {set track $first_track} {$track <= $last_track} {incr track 2} {
  set x [expr {$axi_track_offset + $track * $axi_track_pitch}]
  set blocked 0
  foreach column {1 2} {
    set left [lindex $columns $column]
    if {$x >= $left && $x <= $left + $tile_width && [on_tile_strap $x $left]} {
      set blocked 1
    }
  }
  if {$blocked} {
    continue
  }
  if {$x < $middle} {
    lappend west_slots $x
  } else {
    lappend east_slots $x
  }
}
set west_slots [lsort -real -decreasing $west_slots]
set east_slots [lsort -real -increasing $east_slots]

set read_ports [expand_ports {axi_rvalid axi_rready axi_rlast axi_rid* axi_rresp* axi_rdata*
                              axi_arvalid axi_arready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*}]
set write_ports [expand_ports {axi_awvalid axi_awready axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst*
                               axi_wvalid axi_wready axi_wlast axi_wstrb* axi_wdata*
                               axi_bvalid axi_bready axi_bid* axi_bresp*}]
if {[llength $read_ports] > [llength $west_slots] || [llength $write_ports] > [llength $east_slots]} {
  stage_error "too few M7 tracks over tiles 1 and 2 for the AXI ports"
}

set pin_y [expr {$die_top - $axi_pin_length / 2}]
set pin_size [list $axi_pin_width $axi_pin_length]
foreach name $read_ports x [lrange $west_slots 0 [expr {[llength $read_ports] - 1}]] {
  place_pin -pin_name $name -layer $axi_pin_layer -location [list $x $pin_y] -pin_size $pin_size
}
foreach name $write_ports x [lrange $east_slots 0 [expr {[llength $write_ports] - 1}]] {
  place_pin -pin_name $name -layer $axi_pin_layer -location [list $x $pin_y] -pin_size $pin_size
}
puts [format "AXI pins: %d read ports from x %.1f, %d write ports to x %.1f" \
  [llength $read_ports] [lindex $west_slots [expr {[llength $read_ports] - 1}]] \
  [llength $write_ports] [lindex $east_slots [expr {[llength $write_ports] - 1}]]]

# ------------------------------------------------------------------------------
# Beam bus, west and east edges
# ------------------------------------------------------------------------------

# Within the middle of the spine, between the tiles' clamp bands, so that
# the beam wires run straight to the beam registers' strips
set beam_band "[expr {$spine_bottom + $clamp_band_depth}]-[expr {$spine_top - $clamp_band_depth}]"
set_io_pin_constraint -pin_names [expand_ports {beam_in_*}] -region left:$beam_band
set_io_pin_constraint -pin_names [expand_ports {beam_out_*}] -region right:$beam_band

# ------------------------------------------------------------------------------
# South edge, in the channels
# ------------------------------------------------------------------------------

# Channel c lies between tile columns c - 1 and c. The clocks, resets, ring,
# power controls and the top's own chains use the middle channel, tile k's
# chains channel 1 for columns 0 and 1 and channel 3 for columns 2 and 3.
proc channel_span {columns tile_width channel} {
  set left [expr {[lindex $columns [expr {$channel - 1}]] + $tile_width + 0.5}]
  set right [expr {[lindex $columns $channel] - 0.5}]
  return "$left-$right"
}

set middle_ports [expand_ports {clk_core clk_ring rst_core_n rst_ring_n ring_* pwr_* scan_en scan_mode}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend middle_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $middle_ports -region bottom:[channel_span $columns $tile_width 2]

set west_chains {}
set east_chains {}
for {set tile 0} {$tile < 8} {incr tile} {
  for {set chain 0} {$chain < 12} {incr chain} {
    set bit [expr {8 + 12 * $tile + $chain}]
    if {$tile % 4 < 2} {
      lappend west_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
    } else {
      lappend east_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
}
set_io_pin_constraint -pin_names $west_chains -region bottom:[channel_span $columns $tile_width 1]
set_io_pin_constraint -pin_names $east_chains -region bottom:[channel_span $columns $tile_width 3]

# A level that must keep another level's pins (the 1.1 GHz grade) takes
# every pin that the steps above left unplaced from that level's layout,
# shape for shape, since the placer's choice follows the netlist
proc copy_pins {block def} {
  set tech [[$block getDataBase] getTech]
  set units [$tech getDbUnitsPerMicron]
  set copied 0
  set in_pins 0
  set stream [open $def]
  while {[gets $stream line] >= 0} {
    if {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units] && $def_units != $units} {
      stage_error "$def has $def_units units a micron, not $units"
    }
    if {!$in_pins} {
      continue
    }
    if {[regexp {^\s*- (\S+) } $line -> name]} {
      set shapes {}
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$orient ne "N"} {
        stage_error "pin $name of $def stands in orientation $orient"
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        stage_error "$def has pin $name, which this level lacks"
      }
      if {[llength [$bterm getBPins]]} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      }
      $bpin setPlacementStatus $status
      incr copied
    }
  }
  close $stream
  return $copied
}

if {[info exists ::env(PIN_START_DEF)] && $::env(PIN_START_DEF) ne ""} {
  puts "Pins copied from $::env(PIN_START_DEF): [copy_pins $block $::env(PIN_START_DEF)]"
} else {
  place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers -min_distance 2 -min_distance_in_tracks
}
check_unplaced_pins $block

save_stage
