# ==============================================================================
# 4_scan_swap.tcl : plain flip-flops of the top to scan flip-flops
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

load_stage

set block [ord::get_db_block]

# A swapped flop is a new instance, so it takes its old fence back by name
set fenced {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set fenced [$inst getName] $group
  }
}

set swapped [swap_scan_flops $block $scan_skip_pattern scan_en]
puts "Swapped $swapped flip-flops to scan flip-flops"

dict for {name group} $fenced {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

# Every flip-flop left plain must be a synchronizer stage; the reset
# synchronizers' set and reset flops have no scan twin and stay off the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master] && ![string match $scan_skip_pattern [$inst getName]]} {
    stage_error "flip-flop [$inst getName] ($master) has no scan twin"
  }
}

global_connect
check_supplies $block

save_stage
