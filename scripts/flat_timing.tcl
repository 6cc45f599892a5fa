# ==============================================================================
# flat_timing.tcl : one mode and corner of the top with its blocks
# ==============================================================================
# The blocks are read as their own routed netlists, each copy annotated with
# the block's SPEF, and the top's constraints time the whole. The session
# stops on anything that leaves the timing incomplete; slack is judged by the
# report's verdict line.

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl

set corner  $::env(FLAT_CORNER)
set mode    $::env(SIGNOFF_MODE)
set clocks  $::env(FLAT_CLOCKS)
set report  $::env(FLAT_REPORT)
set block   $::env(FLAT_BLOCK)

# ------------------------------------------------------------------------------
# Netlists of both levels
# ------------------------------------------------------------------------------

read_corner_views [list $corner]
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)

# The hierarchy is kept, since read_spef -path needs each copy's ports
link_design -hier $level

# The linker gives each copy but the first a module name of its own
set copies {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  if {[regexp "^${block}(_.+)?\$" [get_property $cell ref_name]]} {
    lappend copies $cell
  }
}
if {[llength $copies] != $::env(FLAT_BLOCK_COPIES)} {
  stage_error "[llength $copies] copies of $block at the top, not $::env(FLAT_BLOCK_COPIES)"
}
set block_cells [llength [get_cells -quiet [get_full_name [lindex $copies 0]]/*]]
if {!$block_cells} {
  stage_error "$block is linked without its netlist"
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

proc read_parasitics {copies} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
  }
}

read_parasitics $copies

# Port budgets follow the mean arrival at the registers once a tree is built
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Output loads set after a SPEF are timed wrongly until it is read again
read_parasitics $copies

# The block's SRAM views are typical only. Its own constraints, which flat
# timing does not read, derate them by 10%, and so does this session.
set typical_only [get_lib_cells [lmap macro $::env(FLAT_BLOCK_MACROS) { string cat */ $macro }]]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# ------------------------------------------------------------------------------
# Completeness
# ------------------------------------------------------------------------------

# Every driver with a load must be annotated: one left out means a netlist
# and a SPEF that do not match. Tie cells, which have no inputs, drive
# constants whose wires are not timed, and an estimate leaves them out.
proc tie_driver {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  expr {[llength $cell] && ![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]}
}

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) (partially )?unannotated drivers} $line]} {
    incr counted
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      stage_error "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    if {[tie_driver $pin]} continue
    lappend unannotated $name
  } elseif {[string trim $line] ne ""} {
    stage_error "unparsed annotation line: $line"
  }
}
if {$counted != 2} {
  stage_error "the parasitic annotation report was not read"
}
if {[llength $unannotated]} {
  stage_error "[llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 4]"
}

# Timing is brought up to date first, so that its notes stay out of the check
worst_slack -max
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}

# Each warning heads a list of names. Inputs that nothing reads may stand
# among the unconstrained endpoints once port delays follow the tree; every
# other name fails.
proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {![llength $port] || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]}
}

set unread_inputs {}
set faults {}
set heading ""
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: (.*)$} $line -> heading]} continue
  if {![regexp {^\s+(\S+)$} $line -> name] || $heading eq ""} {
    stage_error "unparsed timing setup line: $line"
  }
  if {[string match "*unconstrained endpoints*" $heading] && [unread_input $name]} {
    lappend unread_inputs $name
  } else {
    lappend faults "$heading $name"
  }
}
if {[llength $faults]} {
  puts $setup_text
  stage_error "timing setup of mode $mode is not clean: [lrange $faults 0 2]"
}

# ------------------------------------------------------------------------------
# Slack and worst paths
# ------------------------------------------------------------------------------

# Worst path end of one side as {slack endpoint startpoint}, among the
# paths between registers or among those from or to a port
proc worst_end {side paths} {
  if {$paths eq "registers"} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 \
      -from [all_registers] -to [all_registers]]
  } else {
    set ends [concat \
      [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -from [all_inputs]] \
      [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -to [all_outputs]]]
    set ends [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
  }
  if {![llength $ends]} {
    stage_error "no timed path for $side between $paths"
  }
  set worst [lindex $ends 0]
  list [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
    [get_full_name [get_property $worst startpoint]]
}

# The port budgets count from the mean clock arrival over every register of
# the flat netlist, the tiles' included, where each level's own sign-off
# counts from its own registers alone. Port paths are therefore reported
# here but judged by the levels' sign-off runs; paths between registers,
# those across the tile edges among them, are judged.
lassign [worst_end max registers] setup_slack setup_end setup_start
lassign [worst_end min registers] hold_slack hold_end hold_start
lassign [worst_end max ports] port_setup_slack port_setup_end port_setup_start
lassign [worst_end min ports] port_hold_slack port_hold_end port_hold_start
foreach slack [list $setup_slack $hold_slack $port_setup_slack $port_hold_slack] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    stage_error "slack '$slack' is no timed figure"
  }
}

# Pulse width reads the slew of the clock nets, which before the top's tree
# are single unbuffered nets: it is judged with propagated clocks only
set pulse_text ""
set pulse_width unjudged
if {$clocks eq "propagated"} {
  with_output_to_variable pulse_text {
    report_check_types -min_pulse_width -min_period -violators
  }
  set pulse_width [expr {[string trim $pulse_text] eq "" ? "clean" : "violated"}]
}

set verdict PASS
if {$setup_slack < 0 || $hold_slack < 0 || $pulse_width eq "violated"} {
  set verdict FAIL
}

write_report $report.tmp {
  puts "mode           $mode"
  puts "corner         $corner"
  puts "clocks         $clocks"
  puts "top            $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)"
  puts "block          [llength $copies] x $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF)"
  puts "instances      [llength [get_cells -hierarchical *]]"
  puts "unread_inputs  [expr {[llength $unread_inputs] ? $unread_inputs : "none"}]"
  puts [format "setup_slack    %.1f %s from %s" $setup_slack $setup_end $setup_start]
  puts [format "hold_slack     %.1f %s from %s" $hold_slack $hold_end $hold_start]
  puts [format "port_setup     %.1f %s from %s" $port_setup_slack $port_setup_end $port_setup_start]
  puts [format "port_hold      %.1f %s from %s" $port_hold_slack $port_hold_end $port_hold_start]
  puts [format "setup_tns      %.1f" [total_negative_slack -max]]
  puts [format "hold_tns       %.1f" [total_negative_slack -min]]
  puts "pulse_width    $pulse_width"
  puts "verdict        $verdict"
  puts ""
  puts $pulse_text
  report_checks -path_delay max -group_path_count 10 -format end -from [all_registers] -to [all_registers]
  report_checks -path_delay min -group_path_count 10 -format end -from [all_registers] -to [all_registers]
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -from [all_registers] -to [all_registers]
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -from [all_registers] -to [all_registers]
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
}
file rename -force $report.tmp $report
