# ==============================================================================
# clock_trunk.tcl : clk_core trunk, balance and clock checks of the top
# ==============================================================================

# New buffer on net_in, centred at x, with an output net of its own. The net
# takes another name than the cell, since a netlist may not give one name to
# both.
proc clock_buffer {name master_name net_in x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stage_error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock arrivals at the rising-edge registers of a clock at one corner,
# midway between early and late; macros and clock gates are no registers
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    with_output_to_variable text {
      report_arrival -scene $corner $pin
    }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  if {![llength $arrivals]} {
    stage_error "no register arrival of $clock at $corner"
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrival at the tiles' registers: at each tile's clock pin, and on inside
# the tile by its view's clock tree delay
proc tile_register_arrivals {tiles pin clock corner} {
  set arrivals {}
  dict for {tile inst} $tiles {
    set name [$inst getName]/$pin
    set slew [get_property [get_pins $name] slew_max_rise]
    lappend arrivals [expr {[pin_arrival $name $clock $corner] + [tile_clock_tree_delay $corner $pin $slew]}]
  }
  return $arrivals
}

# Mean arrival at the tiles' registers less that at the spine's registers
proc tile_offset {tiles corner} {
  set tile_mean [mean [tile_register_arrivals $tiles clk_core clk_core $corner]]
  return [expr {$tile_mean - [mean [register_arrivals clk_core $corner]]}]
}

# Delay cells ahead of the register tree's root where the tiles' registers
# see the clock later than the spine's, else ahead of both branch buffers,
# until the offset is within the tolerance. The first round measures a
# cell's delay; a round that makes the offset larger is taken back.
proc balance_trunk {tiles registers branches corner tolerance} {
  set offset [tile_offset $tiles $corner]
  puts [format "Tile balance at %s before delay cells: %+.1f ps" $corner $offset]
  set cells {}
  set count 1
  while {abs($offset) > $tolerance && $count > 0 && [llength $cells] < 40} {
    set loads [expr {$offset > 0 ? [list $registers] : $branches}]
    set added {}
    for {set index 0} {$index < $count} {incr index} {
      foreach load $loads {
        set location [lmap value [$load getLocation] {microns $value}]
        set cell [insert_buffer -buffer_cell $::delay_buffer -load_pins [list [$load getName]/A] \
          -buffer_name clk_core_delay -net_name clk_core_delayed -location $location]
        lappend added [[ord::get_db_block] findInst [get_full_name $cell]]
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set before $offset
    set offset [tile_offset $tiles $corner]
    set step [expr {abs($before - $offset) / $count}]
    puts [format "Tile balance at %s with %d more delay cells: %+.1f ps, %.1f ps a cell" \
      $corner [llength $added] $offset $step]
    if {abs($offset) >= abs($before)} {
      foreach cell [lreverse $added] {
        remove_delay_cell $cell
      }
      estimate_parasitics -placement
      set offset [tile_offset $tiles $corner]
      puts [format "Tile balance at %s: the last cells taken back, %+.1f ps" $corner $offset]
      break
    }
    lappend cells {*}$added
    set count [expr {$step > 0 ? int(round(abs($offset) / $step)) : 0}]
  }
  return $cells
}

proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# No top cell may stand over a tile
proc check_over_tiles {block tiles} {
  set boxes [lmap inst [dict values $tiles] {$inst getBBox}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach tile $boxes {
      if {[$box xMin] < [$tile xMax] && [$tile xMin] < [$box xMax]
          && [$box yMin] < [$tile yMax] && [$tile yMin] < [$box yMax]} {
        stage_error "[$inst getName] ([[$inst getMaster] getName]) stands over a tile"
      }
    }
  }
  puts "No top cell stands over a tile"
}

# The position tables' clock pins must sit on the register tree: each is held
# to the registers' mean arrival at every corner
proc check_table_clock_arrival {block clock clock_pin corners limit} {
  foreach corner $corners {
    set mean [mean [register_arrivals $clock $corner]]
    foreach inst [$block getInsts] {
      if {![string match fakeram* [[$inst getMaster] getName]]} continue
      set pin [$inst getName]/$clock_pin
      set offset [expr {[pin_arrival $pin $clock $corner] - $mean}]
      puts [format "Table clock %s at %s: %+.1f against the registers' mean" $pin $corner $offset]
      if {abs($offset) > $limit} {
        stage_error "table clock pin $pin lies [format %.1f $offset] from the mean arrival at $corner"
      }
    }
  }
}

# Insertion delay, skew and tile balance of both clocks at each corner
proc report_tree_figures {tiles corners} {
  foreach corner $corners {
    foreach {clock pin} {clk_core clk_core clk_ring clk_ring} {
      set arrivals [register_arrivals $clock $corner]
      set tile_arrivals [tile_register_arrivals $tiles $pin $clock $corner]
      puts [format "%-8s %-6s registers %5d  insertion %6.1f to %6.1f, mean %6.1f, skew %5.1f  tiles' registers %6.1f to %6.1f" \
        $clock $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [mean $arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
        [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals]]
    }
  }
}
