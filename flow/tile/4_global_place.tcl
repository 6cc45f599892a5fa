# ==============================================================================
# 4_global_place.tcl : global placement and scan stitching by location
# ==============================================================================

source flow/common/stage.tcl
source flow/tile/settings.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

load_stage

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $routing_layer_min-$routing_layer_max
set_max_fanout $max_fanout [current_design]

# First placement sets the flop positions that the chains follow
global_placement -density $place_density -timing_driven

set lengths [stitch_scan_chains $block $scan_chain_clocks $scan_chain_limit]
dict for {chain length} $lengths {
  puts "Scan chain $chain: $length flops"
}

# Placement again with the chains, then buffer trees for scan_en and every
# net over the fan-out, slew or capacitance limits, and sizing of late paths
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
global_connect

check_timing_setup $reports/4_global_place_setup.rpt
check_macros $block {R0 MY}
check_supplies $block

save_stage
write_verilog $results/4_global_place.v
