# ==============================================================================
# port_timing.tcl : port arcs of a level, flat or from its view
# ==============================================================================

source flow/common/stage.tcl
source flow/common/corners.tcl

set model   $::env(PORT_MODEL)
set corner  $::env(PORT_CORNER)
set out     $::env(PORT_OUT)
set slew    $::env(PORT_SLEW)
set netlist $::env(PORT_NETLIST)

# ------------------------------------------------------------------------------
# Ports of the level
# ------------------------------------------------------------------------------

# Direction, name and bus range of every port, from the module header of the
# level's netlist
proc netlist_ports {netlist level} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  if {![regexp -indices "module\\s+$level\\s*\\(" $text header]} {
    stage_error "$netlist has no module $level"
  }
  set end [string first "endmodule" $text [lindex $header 1]]
  set body [string range $text [lindex $header 1] $end]
  set ports {}
  foreach {match direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+)\s*;} $body] {
    lappend ports [list $direction $range $name]
  }
  if {![llength $ports]} {
    stage_error "no port declarations in module $level of $netlist"
  }
  return $ports
}

set ports [netlist_ports $netlist $level]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_corner_views [list $corner]

if {$model eq "flat"} {
  read_verilog $netlist
  if {[info exists ::env(FLAT_BLOCK)]} {
    read_verilog $::env(FLAT_BLOCK_NETLIST)
    link_design -hier $level
  } else {
    link_design $level
  }

  # Each copy of a hardened block takes the block's own SPEF
  proc read_parasitics {} {
    read_spef $::env(PORT_SPEF)
    if {![info exists ::env(FLAT_BLOCK)]} {
      return
    }
    set copies 0
    foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
      if {[regexp "^$::env(FLAT_BLOCK)(_.+)?\$" [get_property $cell ref_name]]} {
        read_spef -path [get_full_name $cell] $::env(FLAT_BLOCK_SPEF)
        incr copies
      }
    }
    if {$copies != $::env(FLAT_BLOCK_COPIES)} {
      stage_error "$copies copies of $::env(FLAT_BLOCK), not $::env(FLAT_BLOCK_COPIES)"
    }
  }
  read_parasitics
} elseif {$model eq "view"} {
  # The view stands as the one cell of a wrapper with the level's ports. The
  # cell takes its name from the view, since a variant level's view may name
  # the variant rather than the module.
  read_liberty -corner $corner $::env(PORT_VIEW)
  set channel [open $::env(PORT_VIEW)]
  set view_cell ""
  while {$view_cell eq "" && [gets $channel line] >= 0} {
    regexp {^\s*cell\s*\(\s*"?([^")[:space:]]+)"?\s*\)} $line match view_cell
  }
  close $channel
  if {$view_cell eq ""} {
    stage_error "no cell in $::env(PORT_VIEW)"
  }
  set wrapper $::env(RESULTS)/${level}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${level}_wrapper ([join [lmap port $ports {lindex $port 2}] ", "]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  $view_cell u_view ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] ", "]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_wrapper
} else {
  stage_error "PORT_MODEL is $model, not flat or view"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The level's own constraints without port drivers, on a built tree. The
# uncertainty is left out, since the level above adds its own to both.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_input_transition $slew [all_inputs]
if {[info exists ::env(PORT_LOAD)] && $::env(PORT_LOAD) ne ""} {
  set_load $::env(PORT_LOAD) [all_outputs]
}
if {$model eq "flat"} {
  read_parasitics
}

# The ports compared, by name patterns; every port where none are given
set compared [get_ports *]
if {[info exists ::env(PORT_NAMES)]} {
  set compared [get_ports $::env(PORT_NAMES)]
}
set compared_names [lmap port $compared {get_full_name $port}]

set clock_ports [lmap port [get_ports -quiet [lmap clock [all_clocks] {get_property $clock sources}]] {
  get_full_name $port
}]
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
set compared_inputs [lmap port $data_inputs {
  if {[get_full_name $port] ni $compared_names} continue
  set port
}]
set compared_outputs [lmap port [all_outputs] {
  if {[get_full_name $port] ni $compared_names} continue
  set port
}]

# ------------------------------------------------------------------------------
# Port arcs
# ------------------------------------------------------------------------------

# Worst slack of the paths from or to a port, or empty where there is none
proc worst_slack_of {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Port delays of 0 ps at the ideal clock edge, one clock at a time: an input
# then needs its data setup ps before and hold ps after the edge, and an
# output changes between min and max ps after it
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]

  foreach port $compared_inputs {
    set setup [worst_slack_of max -from $port -to $clock]
    set hold [worst_slack_of min -from $port -to $clock]
    if {$setup ne "" || $hold ne ""} {
      lappend lines [format "input  %-24s %-10s setup %8s hold %8s" [get_full_name $port] $name \
        [expr {$setup eq "" ? "-" : [format %.2f [expr {$period - $setup}]]}] \
        [expr {$hold eq "" ? "-" : [format %.2f [expr {-$hold}]]}]]
    }
  }
  foreach port $compared_outputs {
    set late [worst_slack_of max -from $clock -to $port]
    set early [worst_slack_of min -from $clock -to $port]
    if {$late ne "" || $early ne ""} {
      lappend lines [format "output %-24s %-10s max   %8s min  %8s" [get_full_name $port] $name \
        [expr {$late eq "" ? "-" : [format %.2f [expr {$period - $late}]]}] \
        [expr {$early eq "" ? "-" : [format %.2f $early]}]]
    }
  }
}

# Every compared port but the clocks is listed, the untimed ones as such
set timed [lmap line $lines {lindex $line 1}]
foreach port $compared {
  if {[get_full_name $port] ni $timed && [get_full_name $port] ni $clock_ports} {
    lappend lines [format "untimed %s" [get_full_name $port]]
  }
}

set channel [open $out.tmp w]
puts $channel "level  $level"
puts $channel "model  $model"
puts $channel "corner $corner"
puts $channel "slew   $slew"
puts $channel ""
puts $channel [join $lines "\n"]
close $channel
file rename -force $out.tmp $out
