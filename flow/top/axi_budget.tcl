# ==============================================================================
# axi_budget.tcl : AXI pin-to-register paths of the placed block
# ==============================================================================
# The AXI ports keep 450 ps outside the block, so the wire across a north tile
# and the logic to the first or from the last register must fit the rest.

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/checks.tcl

read_views
read_db $results/$stage.odb
read_constraints

set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Worst path each way
# ------------------------------------------------------------------------------

set inputs  [get_ports -filter "direction == input" axi_*]
set outputs [get_ports -filter "direction == output" axi_*]
set failed 0
write_report $reports/axi_budget.rpt {
  foreach {way ports} [list in $inputs out $outputs] {
    if {$way eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} {
      puts "axi $way: no timed path"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack]}]
    puts [format "axi %-3s worst slack %8.1f ps  %s -> %s" $way $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      set failed 1
    }
  }
}
if {$failed} {
  stage_error "an AXI path misses its budget at placement, or none is timed"
}
