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

# Repairs keep the planned repeaters and their nets as they are
proc hold_planned_nets {insts} {
  foreach inst $insts {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
      }
    }
  }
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

# Each bit runs from its first register at the west end to its second at
# the east end, about 650 um. Its driver moves next to the first register
# and drives a chain of evenly spaced repeaters along the bit's line.
proc plan_beam_repeaters {block spans count cell} {
  set planted 0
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
    for {set index 1} {$index <= $count} {incr index} {
      set share [expr {double($index) / ($count + 1)}]
      set x [free_x $spans [expr {$x0 + $share * ($x1 - $x0)}]]
      set y [expr {$y0 + $share * ($y1 - $y0)}]
      lappend chain [plant_repeater beam_repeater_${bit}_$index $cell [list [pin_name $sink]] $x $y]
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
# it. The inner columns' repeaters drive the outer ones, and the net's own
# driver the inner ones, through more repeaters where one lies farther than
# a span. Other loads beyond the driver's reach go to the repeater of their
# stretch of the spine.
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
      set repeater [plant_repeater tile_repeater_${name}_$inner $cell \
        [concat [lmap iterm [dict get $loads $inner] {pin_name $iterm}] [list [$repeater getName]/A]] $x $y]
      lappend tree $repeater
      incr planted 2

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
