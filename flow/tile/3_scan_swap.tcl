# ==============================================================================
# 3_scan_swap.tcl : plain flip-flops to scan flip-flops
# ==============================================================================

source flow/common/stage.tcl
source flow/tile/settings.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl

load_stage

set block [ord::get_db_block]
set swapped [swap_scan_flops $block $scan_skip_pattern scan_en]
puts "Swapped $swapped flip-flops to scan flip-flops"

# Every flip-flop left plain must be a synchronizer stage
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match $scan_skip_pattern [$inst getName]]} {
    stage_error "flip-flop [$inst getName] ($master) has no scan twin"
  }
}

save_stage
