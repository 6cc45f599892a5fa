# ==============================================================================
# cell_growth.tcl : cells added after synthesis, by cause
# ==============================================================================
# GROWTH_DB names a layout database, GROWTH_SYNTH the synthesized netlist and
# GROWTH_REPORT the report to write.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(GROWTH_DB)
set block [ord::get_db_block]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Synthesized cells
# ------------------------------------------------------------------------------

set synthesized [dict create]
set channel [open $::env(GROWTH_SYNTH)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(} $line -> cell name]
      && $cell ni {module input output inout wire assign}} {
    dict set synthesized [plain_name $name] 1
  }
}
close $channel

proc is_filler {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_added {inst} {
  if {[[$inst getMaster] isBlock] || [is_filler $inst]} {
    return 0
  }
  return [expr {![dict exists $::synthesized [plain_name [$inst getName]]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Nets around an added repeater
# ------------------------------------------------------------------------------

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Driver ahead of a chain of added repeaters: INSTANCE/PIN or port:NAME
proc root_of {inst} {
  for {set step 0} {$step < 200} {incr step} {
    set net [signal_net $inst 0]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return none
    }
    set source [$driver getInst]
    if {![is_added $source] || ![is_repeater $source]} {
      return "[plain_name [$source getName]]/[[$driver getMTerm] getName]"
    }
    set inst $source
  }
  return none
}

# Pins behind a tree of added repeaters
proc sinks_of {inst} {
  set sinks {}
  set todo [list $inst]
  while {[llength $todo] && [llength $sinks] < 1000} {
    set todo [lassign $todo current]
    set net [signal_net $current 1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_added $load] && [is_repeater $load]} {
        lappend todo $load
      } else {
        lappend sinks "[plain_name [$load getName]]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks "port:[$bterm getName]"
    }
  }
  return $sinks
}

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

# The path that an added repeater serves, from its driver and its loads
proc path_class {inst} {
  set root [root_of $inst]
  set sinks [join [sinks_of $inst] " "]
  if {[string match port:beam_in* $root]} {return "beam inputs"}
  if {[string match u_beam_pipeline.* $root] && [string match *u_beam_pipeline.east_stage* $sinks]} {return "beam bus between registers"}
  if {[string match *port:beam_out* $sinks]} {return "beam outputs"}
  if {[regexp {^port:(scan_en|scan_mode|rst_)} $root]} {return "scan enable, scan mode and resets"}
  if {[regexp {/SI( |$)} $sinks] || [string match *port:scan_out* $sinks] || [string match port:scan_in* $root]
      || [regexp {u_tile[0-7]/scan_in} $sinks]} {return "scan chains"}
  if {[regexp {u_tile[0-7]/rd_} $sinks]} {return "read data to the tiles"}
  if {[regexp {u_tile[0-7]/} $sinks]} {return "other nets to the tiles"}
  if {[string match u_clamp* $root]} {return "tile outputs from the clamps"}
  if {[string match port:axi* $root] || [string match *port:axi* $sinks]} {return "AXI ports"}
  if {[regexp {fakeram|u_position_tables} "$root $sinks"]} {return "position tables"}
  if {[string match port:* $root] || [string match *port:* $sinks]} {return "other ports"}
  return "logic within the spine"
}

proc cause_of {inst} {
  set name [plain_name [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![is_repeater $inst]} {
    return [list "logic rebuilt by repair" -]
  }
  if {[regexp {^(clk_|clkbuf|clk_core_delay)} $name] || [string match CKINV* $master]} {
    return [list "clock trees and trunk" -]
  }
  if {[regexp {^beam_repeater_} $name]} {
    return [list "planned spine repeaters" "beam bus between registers"]
  }
  if {[regexp {^tile_repeater_} $name]} {
    return [list "planned spine repeaters" "nets to every tile"]
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {_port$} $name]} {
    return [list "port buffers" -]
  }
  if {[regexp {^(hold|removal_delay)} $name]} {
    return [list "hold and removal repair" [path_class $inst]]
  }
  return [list "slew, load and setup repair" [path_class $inst]]
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

set cells 0
set kept 0
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_filler $inst]} continue
  incr cells
  if {![is_added $inst]} {
    incr kept
    continue
  }
  dict incr counts [cause_of $inst]
}

set channel [open $::env(GROWTH_REPORT) w]
puts $channel [format "%-34s %-40s %7s" cause path cells]
puts $channel [format "%-34s %-40s %7d" "synthesized cells kept" - $kept]
foreach key [lsort [dict keys $counts]] {
  lassign $key cause path
  puts $channel [format "%-34s %-40s %7d" $cause $path [dict get $counts $key]]
}
puts $channel [format "%-34s %-40s %7d" "standard cells in all" - $cells]
close $channel
puts "Cell growth of [file tail $::env(GROWTH_DB)]: $cells cells, [expr {$cells - $kept}] added after synthesis"
