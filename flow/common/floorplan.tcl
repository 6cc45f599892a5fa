# ==============================================================================
# floorplan.tcl : area, macro, keep-out and pin procedures
# ==============================================================================

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc macro_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc standard_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$inst isPhysicalOnly]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

# Macro instances of one master, in the natural order of their names
proc macros_of_master {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Lower left corner snapped to the site grid in x and to the M4 tracks in y,
# where the kit's macro pins then sit on track
proc place_macro_snapped {inst x y orient} {
  set site_width 0.054
  set track_pitch 0.048
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {floor($y / $track_pitch + 1e-6) * $track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Pins of the kit's macros lie on the west side in R0, the east side in MY
proc pin_side {inst} {
  if {[$inst getOrient] in {MY R180}} {
    return east
  }
  return west
}

# Soft blockage along the macro's pin side, outside its halo: global placement
# leaves it empty, and later hold buffers on the macro inputs go there
proc add_pin_strip {block inst halo width {below 0}} {
  set box [$inst getBBox]
  set low [expr {[$box yMin] - [dbu $below]}]
  set high [$box yMax]
  if {[pin_side $inst] eq "west"} {
    set right [expr {[$box xMin] - [dbu $halo]}]
    set left [expr {$right - [dbu $width]}]
  } else {
    set left [expr {[$box xMax] + [dbu $halo]}]
    set right [expr {$left + [dbu $width]}]
  }
  set blockage [odb::dbBlockage_create $block $left $low $right $high]
  $blockage setSoft
}

# Exact names, or patterns with * whose brackets count as plain characters
proc name_matches {pattern name} {
  if {[string first * $pattern] < 0} {
    return [expr {$pattern eq $name}]
  }
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

# Port names in the order of the groups, leaving out those named in skip
proc ordered_ports {groups skip} {
  set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]]
  set ordered {}
  foreach group $groups {
    foreach pattern $group {
      foreach name $names {
        if {[name_matches $pattern $name] && $name ni $ordered && $name ni $skip} {
          lappend ordered $name
        }
      }
    }
  }
  set missing [lmap name $names {
    if {$name in $ordered || $name in $skip} continue
    set name
  }]
  if {[llength $missing]} {
    stage_error "ports in no pin group: $missing"
  }
  return $ordered
}

# Centres of count pin places on the vertical layer's tracks, spread evenly
# between low and high
proc pin_slots {count low high least_pitch} {
  set track_pitch 0.048
  set track_offset 0.012
  set pitch [expr {floor(($high - $low) / $count / $track_pitch) * $track_pitch}]
  set pitch [expr {max($pitch, $least_pitch)}]
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  set start [expr {round(($start - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    lappend slots [expr {$start + $index * $pitch}]
  }
  return $slots
}

# Ports with a wanted place take the free slot nearest to it, the others
# fill the remaining slots in order
proc assign_pin_slots {ports wanted slots} {
  set placed {}
  foreach {port target} $wanted {
    set best -1
    foreach index [lsearch -all -not -exact $slots taken] {
      set x [lindex $slots $index]
      if {$best < 0 || abs($x - $target) < abs([lindex $slots $best] - $target)} {
        set best $index
      }
    }
    lappend placed $port [lindex $slots $best]
    lset slots $best taken
  }
  set free [lsearch -all -inline -not -exact $slots taken]
  foreach port $ports x $free {
    lappend placed $port $x
  }
  return $placed
}

proc check_unplaced_pins {block} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      stage_error "port [$bterm getName] has no place"
    }
  }
}
