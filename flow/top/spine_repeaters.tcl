# ==============================================================================
# spine_repeaters.tcl : planned repeaters along the spine
# ==============================================================================

# ------------------------------------------------------------------------------
# Places for repeaters
# ------------------------------------------------------------------------------

# Free spans in x of the spine's middle band, between the clamp fences: the
# band less the beam strips and the position tables with their halo and pin
# strips, in um
proc spine_free_spans {block geometry} {
  lassign [dict get $geometry spine] left bottom right top
  set taken [list [list $left [expr {$left + $::beam_strip_width}]] \
                  [list [expr {$right - $::beam_strip_width}] $right]]
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set margin [expr {$::macro_halo + $::table_pin_strip}]
    lappend taken [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box xMax]] + $margin}]]
  }
  set spans {}
  set from $left
  foreach span [lsort -real -index 0 $taken] {
    lassign $span low high
    if {$low > $from} {
      lappend spans [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $right} {
    lappend spans [list $from $right]
  }
  return $spans
}

# The x nearest to the wanted one that lies in a free span, a cell's width
# inside its ends
proc free_x {spans x} {
  set best ""
  foreach span $spans {
    lassign $span low high
    set inside [expr {min(max($x, $low + 1.0), $high - 1.0)}]
    if {$best eq "" || abs($inside - $x) < abs($best - $x)} {
      set best $inside
    }
  }
  return $best
}

# The x nearest to the wanted one that lies in a free span, on the side of
# a taken span toward the given x where the wanted one falls inside it
proc free_x_toward {spans x toward} {
  foreach span $spans {
    lassign $span low high
    if {$x >= $low && $x <= $high} {
      return $x
    }
  }
  set best ""
  foreach span $spans {
    lassign $span low high
    set edge [expr {$toward > $x ? $low + 1.0 : $high - 1.0}]
    if {($toward > $x) == ($edge > $x) && ($best eq "" || abs($edge - $x) < abs($best - $x))} {
      set best $edge
    }
  }
  return $best
}

# A repeater of the given cell ahead of the load pins, at x and y in um. It
# keeps its place during the second global placement, and it and its nets
# stay as planned through every repair: left to repair, these nets got
# chains of small buffers every 50 to 100 um.
proc plant_repeater {name cell loads x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads \
    -buffer_name $name -net_name ${name}_net -location [list $x $y]]
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  $db_inst setPlacementStatus FIRM
  return $db_inst
}

# Repairs keep the planned repeaters and their nets as they are, and the
# nets keep off M2. Global routes put many of them on M2 and M3 at first,
# and 800 of their pins then saw over 272 ps of slew; held to M4 to M7 as
# well, they left 95,000 router violations.
proc hold_planned_nets {insts} {
  set nets {}
  foreach inst $insts {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend nets [$net getName]
      }
    }
  }
  route_nets_on_layers [lsort -unique $nets] $::planned_net_layers
}

proc pin_x {iterm} {
  return [microns [[$iterm getBBox] xCenter]]
}

proc pin_y {iterm} {
  return [microns [[$iterm getBBox] yCenter]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Beam bus between its registers
# ------------------------------------------------------------------------------

# Each beam register moves within its strip to the height of its port, so
# that the port buffer reaches it over a few um. Placed by timing alone,
# they stood up to 70 um from their pins, and repair put buffers between.
proc align_beam_registers {block geometry} {
  lassign [dict get $geometry spine] left bottom right top
  set low [expr {$bottom + $::clamp_band_depth}]
  set high [expr {$top - $::clamp_band_depth - 0.3}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set register ""
    set net [$bterm getNet]
    if {[string match beam_in_* [$bterm getName]]} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          set register [$iterm getInst]
        }
      }
    } elseif {[string match beam_out_* [$bterm getName]]} {
      for {set step 0} {$step < 4 && $register eq ""} {incr step} {
        set driver [output_iterm $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          set register $inst
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    } else {
      continue
    }
    if {$register eq ""} {
      stage_error "no beam register at port [$bterm getName]"
    }
    set y [expr {min(max([microns [[$bterm getBBox] yCenter]], $low), $high)}]
    $register setLocation [lindex [$register getLocation] 0] [dbu $y]
    incr moved
  }
  return $moved
}

# Places in x that a planned wire takes repeaters at: either side of each
# position table pair, a little clear of its pin strip, and midway along
# each span between the pairs. A span that crosses a pair then stays short: across
# a pair only M5 to M7 remain, and wires that crossed one in a long span took
# detours and up to 340 ps of slew on extracted wires.
proc spine_stops {spans} {
  set stops {}
  set last [expr {[llength $spans] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $spans $index] low high
    if {$index > 0} {
      lappend stops [expr {$low + $::stop_clearance}]
    }
    if {$index > 0 && $index < $last} {
      lappend stops [expr {($low + $high) / 2}]
    }
    if {$index < $last} {
      lappend stops [expr {$high - $::stop_clearance}]
    }
  }
  return $stops
}

# Each bit runs from its first register at the west end to its second at
# the east end, about 640 um. Its driver moves next to the first register
# and drives a chain of repeaters at the spine's stops along the bit's line.
proc plan_beam_repeaters {block spans cell} {
  set planted 0
  set stops [spine_stops $spans]
  foreach inst [$block getInsts] {
    if {![string match {u_beam_pipeline.east_stage*} [$inst getName]]} continue
    set sink [$inst findITerm D]
    set driver [output_iterm [$sink getNet]]
    if {$driver eq "NULL"} {
      stage_error "no driver at [pin_name $sink]"
    }
    set source [$driver getInst]
    if {![regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
      stage_error "[pin_name $driver] is no inverter or buffer"
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set first [output_iterm [$iterm getNet]]
      }
    }
    strengthen_driver $source $::beam_inverter
    $source setLocation {*}[[$first getInst] getLocation]
    $source setPlacementStatus FIRM

    set x0 [pin_x $first]
    set y0 [pin_y $first]
    set x1 [pin_x $sink]
    set y1 [pin_y $sink]
    regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bit
    set chain {}
    set index 0
    foreach x $stops {
      if {$x <= $x0 || $x >= $x1} continue
      set y [expr {$y0 + ($x - $x0) / ($x1 - $x0) * ($y1 - $y0)}]
      lappend chain [plant_repeater beam_repeater_${bit}_[incr index] $cell [list [pin_name $sink]] $x $y]
      incr planted
    }
    hold_planned_nets $chain
  }
  return $planted
}

# ------------------------------------------------------------------------------
# Nets to every tile
# ------------------------------------------------------------------------------

# A net that reaches the same pin of all eight tiles gets one repeater for
# each tile column, at the column's pin on the spine's middle band, which
# drives the pins of the north and the south tile straight above and below
# it. An inner column's repeater also drives one midway to the outer column,
# moved to the inner side of a position table pair where midway falls on
# one, and that one the outer column's repeater. The net's own driver drives
# the inner columns' repeaters, through
# more repeaters where one lies farther than a span. Other loads beyond the
# driver's reach go to the repeater of their stretch of the spine.
proc plan_broadcast_repeaters {block geometry spans cell span} {
  lassign [dict get $geometry spine] left bottom right top
  set columns [dict get $geometry columns]
  set pitch [dict get $geometry column_pitch]
  set centre [expr {($left + $right) / 2}]
  set middle_bottom [expr {$bottom + $::clamp_band_depth + 1.0}]
  set middle_height [expr {$top - $bottom - 2 * $::clamp_band_depth - 2.0}]
  set planted 0
  set index 0
  set tile0 [$block findInst u_tile0]
  foreach mterm [[$tile0 getMaster] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set net [[$tile0 findITerm [$mterm getName]] getNet]
    if {$net eq "NULL"} continue

    # Nets from ports get their port buffer and a tree from repair
    set driver [output_iterm $net]
    if {$driver eq "NULL"} continue
    set loads {0 {} 1 {} 2 {} 3 {}}
    set others {}
    set tiles 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {[regexp {^u_tile([0-7])$} [[$iterm getInst] getName] -> tile]} {
        dict lappend loads [expr {$tile % 4}] $iterm
        incr tiles
      } else {
        lappend others $iterm
      }
    }
    if {$tiles != 8} continue

    strengthen_driver [$driver getInst]
    set driver_x [pin_x $driver]
    set driver_y [pin_y $driver]
    set pin_xs [lmap column {0 1 2 3} {pin_x [lindex [dict get $loads $column] 0]}]
    foreach iterm $others {
      set x [pin_x $iterm]
      if {abs($x - $driver_x) <= $::driver_reach} continue
      if {$x < $centre} {
        set column [expr {$x < ([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2 ? 0 : 1}]
      } else {
        set column [expr {$x > ([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2 ? 3 : 2}]
      }
      dict lappend loads $column $iterm
    }

    # Rows of the middle band in turn, so that the repeaters of one bus
    # spread over the band's height
    set y [expr {$middle_bottom + fmod($index * 0.618034, 1.0) * $middle_height}]
    incr index
    set name [string map {[ _ ] {}} [$mterm getName]]
    set tree {}
    foreach {outer inner} {0 1 3 2} {
      set repeater [plant_repeater tile_repeater_${name}_$outer $cell \
        [lmap iterm [dict get $loads $outer] {pin_name $iterm}] [free_x $spans [lindex $pin_xs $outer]] $y]
      lappend tree $repeater
      set x [free_x $spans [lindex $pin_xs $inner]]
      set near [free_x_toward $spans [expr {([lindex $pin_xs $outer] + [lindex $pin_xs $inner]) / 2}] $x]
      set repeater [plant_repeater tile_repeater_${name}_${outer}_near $cell [list [$repeater getName]/A] $near $y]
      lappend tree $repeater
      set repeater [plant_repeater tile_repeater_${name}_$inner $cell \
        [concat [lmap iterm [dict get $loads $inner] {pin_name $iterm}] [list [$repeater getName]/A]] $x $y]
      lappend tree $repeater
      incr planted 3

      # Repeaters on the way from a far driver
      set steps [expr {int(ceil(abs($x - $driver_x) / $span))}]
      for {set step 1} {$step < $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set way_x [free_x $spans [expr {$x + $share * ($driver_x - $x)}]]
        set way_y [expr {$y + $share * ($driver_y - $y)}]
        set repeater [plant_repeater tile_repeater_${name}_${inner}_$step $cell \
          [list [$repeater getName]/A] $way_x $way_y]
        lappend tree $repeater
        incr planted
      }
    }
    hold_planned_nets $tree
  }
  return $planted
}

# A driver of a planned chain or tree takes a strong cell of its function,
# which repairs keep, so that it drives its first span alone
proc strengthen_driver {inst {inverter ""}} {
  set master [$inst getMaster]
  if {$inverter eq ""} {
    set inverter $::spine_inverter
  }
  if {[regexp {^INV} [$master getName]]} {
    set stronger $inverter
  } elseif {[regexp {^BUF} [$master getName]]} {
    set stronger $::spine_repeater
  } else {
    return
  }
  $inst swapMaster [[ord::get_db] findMaster $stronger]
  $inst setDoNotTouch 1
}

# Planted repeaters leave their places to legal placement
proc release_repeaters {block} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
        && ([regexp {^(beam|tile)_repeater_} [$inst getName]] || [string match u_beam_pipeline._* [$inst getName]])} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ------------------------------------------------------------------------------
# Planned nets on routed wires
# ------------------------------------------------------------------------------

# Planned nets where a pin's slew on the global routes exceeds the given
# value, in ps, are released to repair with their driver: a detour can make
# a span longer than planned. The others stay held.
proc release_slow_planned_nets {block threshold} {
  set released {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getBTerms]]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $threshold} {
        dict set released [$net getName] $net
      }
    }
  }
  dict for {name net} $released {
    $net setDoNotTouch 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] setDoNotTouch 0
    }
  }
  puts "Planned nets released to repair: [dict size $released]"
}

# After the global routes and their repair, the planned repeaters, their
# drivers and their nets go back to the repairs on extracted wires, which
# mend the few pins that extraction puts over the slew limit
proc release_planned_nets {block} {
  set released 0
  foreach inst [$block getInsts] {
    if {![regexp {^(beam|tile)_repeater_} [$inst getName]]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isDoNotTouch]} continue
      $net setDoNotTouch 0
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        [$driver getInst] setDoNotTouch 0
      }
      incr released
    }
  }
  puts "Planned nets released: $released"
}
