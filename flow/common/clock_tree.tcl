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
# held to the registers' mean arrival at every corner
proc check_macro_clock_arrival {block clock clock_pin corners limit} {
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    set pin "[$inst getName]/$clock_pin"
    foreach corner $corners {
      set offset [expr {[pin_arrival $pin $clock $corner] - [mean_clock_arrival $clock $corner]}]
      puts [format "Macro clock %s at %s: %+.1f against the registers' mean" $pin $corner $offset]
      if {abs($offset) > $limit} {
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
