# ==============================================================================
# checks.tcl : checks that stop a stage
# ==============================================================================

# Unconstrained endpoints, unclocked registers, loops and clock faults
proc check_timing_setup {report} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set channel [open $report w]
  puts $channel $text
  close $channel
  if {[string trim $text] ne ""} {
    stage_error "timing setup is not clean, see $report"
  }
}

# Every macro placed, fixed, inside the core, on the grid, turned as the
# floorplan allows and clear of the others
proc check_macros {block orientations} {
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_error "macro $name is not fixed"
    }
    if {[$macro getOrient] ni $orientations} {
      stage_error "macro $name is turned [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_error "macro $name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % [dbu 0.001] || $y % [dbu 0.001]} {
      stage_error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
          && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        stage_error "macros $name and [$other getName] overlap"
      }
    }
  }
}

# Every supply pin of every instance on a supply net
proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$iterm getName]
      }
    }
  }
  if {[llength $open]} {
    stage_error "[llength $open] supply pins are open, such as [lrange $open 0 4]"
  }
}

# Both supply nets whole, once every cell stands on a row
proc check_grid {} {
  check_power_grid -net VDD
  check_power_grid -net VSS
}

proc write_report {file command} {
  with_output_to_variable text {
    uplevel 1 $command
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}
