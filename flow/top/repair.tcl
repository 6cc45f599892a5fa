# ==============================================================================
# repair.tcl : repairs of the top that the stock steps leave out
# ==============================================================================

# Slew and load repair with the held ports switching. Case analysis holds
# scan_en and scan_mode in every mode, so the timer sees no edge on their
# buffer trees, but sign-off holds these nets to the slew limit all the same.
# The mode's constraints are read again afterwards.
proc repair_design_with_held_ports {ports clock_layer} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
  estimate_or_keep_parasitics
  repair_design
  read_constraints_on_tree $clock_layer
}

# The stage's parasitics stay as they are where wires are extracted
proc estimate_or_keep_parasitics {} {
  if {[info exists ::extracted] && $::extracted} {
    return
  }
  if {[info exists ::global_routed] && $::global_routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Endpoints of recovery and removal checks under the margin. Hold repair
# leaves these out, and in shift mode the reset ports are timed inputs.
proc removal_misses {margin} {
  with_output_to_variable text {
    report_checks -path_delay min -path_group asynchronous -group_path_count 200 \
      -slack_max $margin -format end
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> pin slack] && $slack < $margin} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# A delay cell ahead of each endpoint of a removal check under the margin,
# in a few rounds
proc repair_removal {margin delay_cell rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [removal_misses $margin]
    if {![llength $pins]} {
      return
    }
    foreach pin $pins {
      puts "Removal under $margin ps at $pin: a delay cell ahead of it"
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -buffer_name removal_delay -net_name removal_delayed
    }
    detailed_placement
    estimate_or_keep_parasitics
  }
  set pins [removal_misses $margin]
  if {[llength $pins]} {
    puts "Removal still under $margin ps at [llength $pins] pins, such as [lindex $pins 0]"
  }
}

# Signal nets that a router report names
proc violation_nets {report} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  return [lsort -unique $nets]
}

# The shift mode read on top of the functional one. Constraints read on top
# of others keep what they do not name again, and the functional false paths
# from the reset ports would hide their removal checks, so the exceptions
# from ports and clocks go first.
proc read_shift_constraints {clock_layer} {
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -from [all_clocks]
  set ::env(SIGNOFF_MODE) shift
  read_constraints_on_tree $clock_layer
}

# The tiles' views read hold at their inputs up to about 20 ps better than
# flat timing does, where each tile is its netlist with its wires (tile 1's
# loader data at FF, -12.9 ps flat against +7 ps with the views). The routed
# repair therefore takes more hold uncertainty on the tiles' clock pins; the
# sign-off constraints stay as they are.
proc add_tile_hold_uncertainty {uncertainty} {
  set_clock_uncertainty -hold $uncertainty [get_pins u_tile*/clk_core]
}

# Hold repair of the ends under the margin, with the kit's delay cells
# (HB1xp67 to HB4xp67) among its choices. The platform's list of cells kept
# out of use bars them with its other weak cells; one delay cell stands for
# two to four of the smallest buffers. They are barred again afterwards.
proc repair_hold_with_delay_cells {margin} {
  set delay_cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $delay_cells
  repair_hold_under_margin $margin
  set_dont_use $delay_cells
}
