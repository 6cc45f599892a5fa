# ==============================================================================
# port_register_clocks.tcl : clock arrivals at a level's port registers
# ==============================================================================

source flow/common/stage.tcl

set corner $::env(CLOCKS_CORNER)
set out    $::env(CLOCKS_OUT)

# One corner a session: with several loaded, the fast corner takes slow delays
set ::env(CORNER_CELL_LIBS) $::env([string toupper $corner]_CELL_LIBS)

# ------------------------------------------------------------------------------
# Routed level on its extracted wires
# ------------------------------------------------------------------------------

# As the views are written: the level's constraints on its built tree
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# A search that returns its whole limit may have left registers out
set path_limit 100000

proc timing_ends {args} {
  set ends [find_timing_paths -path_delay max -group_path_count $::path_limit -unique_paths_to_endpoint {*}$args]
  if {[llength $ends] >= $::path_limit} {
    stage_error "path search $args stopped at its limit of $::path_limit"
  }
  return $ends
}

# Early and late arrival of the rising clock edge at a register's clock pin
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    stage_error "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set clock_ports [lmap port [get_ports -quiet [lmap clock [all_clocks] {get_property $clock sources}]] {
  get_full_name $port
}]

# Input-port registers: every timing endpoint that a path from an input
# port reaches, keyed by its clock pin
set registers [dict create]
set register_ports [dict create]
set port_lines {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set count 0
  foreach end [timing_ends -from $port -endpoint_path_count 1] {
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin eq ""} {
      continue
    }
    set key [list input [get_full_name $clock_pin]]
    if {![dict exists $registers $key]} {
      if {[[$end target_clk_edge] transition] ne "^"} {
        stage_error "[get_full_name $clock_pin] captures on the falling clock edge"
      }
      lassign [clock_arrival $clock_pin] early late
      dict set registers $key [list [get_name [get_property $end endpoint_clock]] $early $late \
        [get_full_name [get_property $end endpoint]]]
    }
    dict lappend register_ports $key $name
    incr count
  }
  lappend port_lines [format "port   input  %-24s %d" $name $count]
}

# Output-port registers: every clock pin that starts a path to an output port
foreach port [all_outputs] {
  set name [get_full_name $port]
  set count 0
  foreach end [timing_ends -to $port -endpoint_path_count $path_limit] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      lappend port_lines [format "through %-24s %s" [get_full_name $start] $name]
      continue
    }
    set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
      stage_error "[get_full_name $start] starts a path to $name from [llength $clock_pins] clock pins"
    }
    set clock_pin [lindex $clock_pins 0]
    set key [list output [get_full_name $clock_pin]]
    if {![dict exists $registers $key]} {
      lassign [clock_arrival $clock_pin] early late

      # A register launching on the falling edge starts its path half a
      # period after the rising edge
      set clock [get_property $end startpoint_clock]
      set launch [expr {[get_property [lindex [get_property $end points] 0] arrival] - $late}]
      if {$launch < 0 || $launch >= [get_property $clock period] / 2} {
        stage_error "[get_full_name $start] starts $launch ps after the rising clock edge at its clock pin"
      }
      dict set registers $key [list [get_name $clock] $early $late [get_full_name $start]]
    }
    dict lappend register_ports $key $name
    incr count
  }
  lappend port_lines [format "port   output %-24s %d" $name $count]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set channel [open $out.tmp w]
puts $channel "level  $::env(CLOCKS_LEVEL)"
puts $channel "corner $corner"
puts $channel "mode   $::env(SIGNOFF_MODE)"
puts $channel ""
puts $channel [join $port_lines "\n"]
puts $channel ""
foreach key [lsort [dict keys $registers]] {
  lassign $key side clock_pin
  lassign [dict get $registers $key] clock early late pin
  puts $channel [format "%-6s %-60s %-9s early %8.2f late %8.2f pin %s ports %s" $side $clock_pin $clock \
    $early $late $pin [join [lsort -unique [dict get $register_ports $key]] ,]]
}
close $channel
file rename -force $out.tmp $out
puts "[dict size $registers] port registers of $::env(CLOCKS_LEVEL) at the $corner corner in $out"
