# ==============================================================================
# 5_global_place.tcl : global placement, scan chains by location, repair
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/top/spine_repeaters.tcl
source flow/top/scan_chains.tcl

source tools/layout_hooks.tcl

load_stage

set block [ord::get_db_block]
leave_out_noise_cures
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set_max_fanout $max_fanout [current_design]

# First placement, then placement again weighted by timing. Its own
# buffering is taken back: kept, it added about 13,000 cells while the
# unbuffered spine wires stood 1.6 ns short.
global_placement -density $place_density
global_placement -density $place_density -timing_driven -incremental -keep_resize_below_overflow 0

# Beam registers at the height of their pins
set geometry [floorplan_geometry]
puts "Beam registers: [align_beam_registers $block $geometry] moved to their pins' height"

# Chains by the flops' final places, in narrow columns
set lengths [stitch_scan_columns $block $scan_chain_clocks $scan_chain_limit $scan_column_width]
dict for {chain length} $lengths {
  puts "Scan chain $chain ([lindex $scan_chain_clocks $chain]): $length flops"
}

# Repeaters along the spine for the beam bus and the nets to every tile
set spans [spine_free_spans $block $geometry]
puts "Beam bus: [plan_beam_repeaters $block $spans $spine_repeater] repeaters"
puts "Nets to every tile: [plan_broadcast_repeaters $block $geometry $spans $tile_repeater $repeater_span] repeaters"
release_repeaters $block

# Every port that switches gets a buffer at its pin, then buffer trees for
# scan_en and every net over the fan-out, slew or capacitance limits. No row
# stands over a tile, so none of these buffers can land there.
buffer_ports

# Beam inputs meet their registers within a few um, and the hold check there
# wants 50 to 60 ps of data delay against the 5% derates on either side of
# a 290 to 470 ps clock latency. Their port buffers are delay cells, which
# repair keeps.
foreach bterm [$block getBTerms] {
  if {![string match beam_in_* [$bterm getName]]} continue
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $buffer swapMaster [[ord::get_db] findMaster $beam_input_buffer]
  $buffer setDoNotTouch 1
}

# buffer_ports leaves out the outputs that a clamp gate drives, since repair
# may not change that gate. Each gets the same buffer at its pin by hand,
# with the gate released for that step alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![$gate isDoNotTouch]} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set pin_box [$bterm getBBox]
    $gate setDoNotTouch 0
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port -net_name ${name}_port \
      -location [list [microns [$pin_box xCenter]] [microns [$pin_box yCenter]]]
    $gate setDoNotTouch 1
    break
  }
}
# The wires between the ports and their buffers cross the tiles on M7, where
# no buffer may stand. Left to repair they got strings of buffers heaped at
# the spine's edge, so each stays as it is, port and buffer alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design

join_fences $block

global_connect

check_timing_setup $reports/5_global_place_setup.rpt
check_macros $block {R0 MX MY}
check_supplies $block

save_stage
write_verilog $results/5_global_place.v
