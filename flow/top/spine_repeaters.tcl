# ==============================================================================
# spine_repeaters.tcl : planned repeaters and placement clock model
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock latency before the tree
# ------------------------------------------------------------------------------

# The tile's view counts its own clock tree into every arc at its clock pin,
# so with ideal clocks a tile's registers see the clock that much later than
# the spine's. The tree will balance the two, and until then every register
# of the spine takes the tiles' tree delay as ideal latency, the tile pins
# none.
proc model_tile_clock_latency {} {
  if {![info exists ::env(TILE_VIEWS)]} {
    foreach lib $::env(MACRO_LIBS) {
      if {[string match */ste_tile_slow.lib $lib]} {
        set ::env(TILE_VIEWS) [file dirname $lib]
      }
    }
  }
  foreach {clock pin} {clk_core clk_core clk_ring clk_ring} {
    set delay [tile_clock_tree_delay slow $pin 0.0]
    set_clock_latency $delay [get_clocks $clock]
    set_clock_latency 0 [get_pins u_tile*/$pin]
    puts [format "Ideal latency of %s: %.1f ps at the spine's registers, 0 at the tile pins" $clock $delay]
  }
}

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

proc hold_planned_nets {insts} {
  foreach inst $insts {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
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
# each half of the spine, which drives the four tile pins of that half from
# the middle of its two columns' pins, and the other loads of that half
# beyond the driver's reach. The driver keeps its near loads and drives the
# two repeaters, through more repeaters where one lies farther than a span.
proc plan_broadcast_repeaters {block geometry spans cell span} {
  lassign [dict get $geometry spine] left bottom right top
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
    set halves {west {} east {}}
    set others {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {[regexp {^u_tile([0-7])$} [[$iterm getInst] getName] -> tile]} {
        dict lappend halves [expr {$tile % 4 < 2 ? "west" : "east"}] $iterm
      } else {
        lappend others $iterm
      }
    }
    if {[llength [dict get $halves west]] != 4 || [llength [dict get $halves east]] != 4} continue

    strengthen_driver [$driver getInst]
    set driver_x [pin_x $driver]
    set driver_y [pin_y $driver]
    foreach iterm $others {
      if {abs([pin_x $iterm] - $driver_x) > $::driver_reach} {
        dict lappend halves [expr {[pin_x $iterm] < $centre ? "west" : "east"}] $iterm
      }
    }

    # Rows of the middle band in turn, so that the repeaters of one bus
    # spread over the band's height
    set y [expr {$middle_bottom + fmod($index * 0.618034, 1.0) * $middle_height}]
    incr index
    set name [string map {[ _ ] {}} [$mterm getName]]
    set tree {}
    dict for {half iterms} $halves {
      set xs [lmap iterm [lrange $iterms 0 3] {pin_x $iterm}]
      set x [free_x $spans [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
      set repeater [plant_repeater tile_repeater_${name}_$half $cell [lmap iterm $iterms {pin_name $iterm}] $x $y]
      lappend tree $repeater
      incr planted

      # Repeaters on the way from a far driver
      set steps [expr {int(ceil(abs($x - $driver_x) / $span))}]
      for {set step 1} {$step < $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set way_x [free_x $spans [expr {$x + $share * ($driver_x - $x)}]]
        set way_y [expr {$y + $share * ($driver_y - $y)}]
        lappend tree [plant_repeater tile_repeater_${name}_${half}_$step $cell \
          [list [$repeater getName]/A] $way_x $way_y]
        set repeater [lindex $tree end]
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
