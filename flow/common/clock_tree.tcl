# ==============================================================================
# clock_tree.tcl : checks and mends around the clock tree
# ==============================================================================

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Arrival of a clock pin's rising edge at one corner, midway between early
# and late, in the session's time unit
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner [get_pins $pin]
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    stage_error "no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# The macros' clock pins must sit on leaves of their register tree: each is
# held to the registers' mean arrival at every corner, less the advance that
# the level plans at the fast corner, which the slow corner scales up
proc check_macro_clock_arrival {block clock clock_pin corners limit {advance 0}} {
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    set pin "[$inst getName]/$clock_pin"
    foreach corner $corners {
      set offset [expr {[pin_arrival $pin $clock $corner] - [mean_clock_arrival $clock $corner]}]
      puts [format "Macro clock %s at %s: %+.1f against the registers' mean" $pin $corner $offset]
      if {$offset > $limit || $offset < -$limit - 2 * $advance} {
        stage_error "macro clock pin $pin lies [format %.1f $offset] from the mean arrival at $corner"
      }
    }
  }
}

# The tree builder may leave a clock of a few registers with none. Such a
# clock gets one buffer at its port, which sign-off takes for a tree.
proc buffer_bare_clocks {block clocks buffer_cell} {
  foreach clock $clocks {
    set net [[$block findBTerm $clock] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_repeater [$iterm getInst]]} {
        incr bare
      }
    }
    if {$bare} {
      puts "Clock $clock drives $bare pins without a tree: buffered at its port"
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -buffer_name ${clock}_root -net_name ${clock}_root
    }
  }
}

# Largest clock slew at a register clock pin over the corners loaded, or over
# the scenes named, and the pin that has it
proc worst_register_clock_slew {{scenes {}}} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    if {[llength $scenes]} {
      with_output_to_variable text {
        report_slews -scenes $scenes -digits 3 $pin
      }
      if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        stage_error "no slew read at [get_full_name $pin]: $text"
      }
      set slew [expr {max($rise, $fall)}]
    } else {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Inputs of a cell on clock nets
proc clock_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Each macro's clock gate moves to the net of the clock's ungated tree whose
# sink nearest to the gate, within reach um, has the arrival nearest to
# advance ps before the gate's own, at the corner given. The macro then
# samples its inputs that much before the registers that drive them launch.
proc advance_macro_clocks {block clock clock_pin corner advance reach} {
  # Nets of the ungated tree: from the clock port through repeaters alone
  set tree_nets {}
  set front [list [[$block findBTerm $clock] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    # Back through the tree's buffers on the gated net to the clock gate
    set gate [[[[$inst findITerm $clock_pin] getNet] getFirstOutput] getInst]
    while {[is_repeater $gate]} {
      set gate [[[[lindex [clock_inputs $gate] 0] getNet] getFirstOutput] getInst]
    }
    set gate_clock [lindex [clock_inputs $gate] 0]
    if {$gate_clock eq ""} {
      stage_error "the clock gate of [$inst getName] has no clock input"
    }
    set pin [get_pins [$gate getName]/[[$gate_clock getMTerm] getName]]
    set target [expr {[pin_arrival [get_full_name $pin] $clock $corner] - $advance}]
    lassign [$gate_clock getAvgXY] found gate_x gate_y

    set best ""
    set best_error 0
    foreach net $tree_nets {
      set nearest ""
      set nearest_distance 0
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || $sink eq $gate_clock} continue
        lassign [$sink getAvgXY] found x y
        set distance [expr {hypot($x - $gate_x, $y - $gate_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $sink
          set nearest_distance $distance
        }
      }
      if {$nearest eq "" || $nearest_distance > [ord::microns_to_dbu $reach]} continue
      set sink_pin [get_full_name [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]]
      set arrival [pin_arrival $sink_pin $clock $corner]
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq "" || $best eq [$gate_clock getNet]} continue
    $gate_clock disconnect
    $gate_clock connect $best
    incr moved
    puts [format "Macro clock gate %s on %s, %.1f ps from the wanted arrival" [$gate getName] [$best getName] $best_error]
  }
  puts "Macro clock gates moved up the tree: $moved"

  # A gate whose macro still leads by less than half the advance moves on to
  # the net that drives its net's driver, one level nearer the root. A
  # second round led by up to 132 ps at SS, more than the paths into the
  # macros were planned to give.
  for {set round 1} {$round <= 1} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock $corner]
    set raised 0
    foreach inst [$block getInsts] {
      if {![is_macro $inst]} continue
      set offset [expr {[pin_arrival "[$inst getName]/$clock_pin" $clock $corner] - $mean}]
      if {$offset <= -$advance / 2.0} continue
      set gate [[[[$inst findITerm $clock_pin] getNet] getFirstOutput] getInst]
      while {[is_repeater $gate]} {
        set gate [[[[lindex [clock_inputs $gate] 0] getNet] getFirstOutput] getInst]
      }
      set gate_clock [lindex [clock_inputs $gate] 0]
      set driver [[$gate_clock getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [$gate_clock getNet] ni $tree_nets} continue
      set parent [[lindex [clock_inputs [$driver getInst]] 0] getNet]
      $gate_clock disconnect
      $gate_clock connect $parent
      incr raised
      puts [format "Macro clock gate %s on %s, its macro at %+.1f ps" [$gate getName] [$parent getName] $offset]
    }
    puts "Macro clock gates raised a level in round $round: $raised"
    if {!$raised} break
  }
}
