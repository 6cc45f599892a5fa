# ==============================================================================
# report_timing.tcl : placed timing of one mode at the slow corner
# ==============================================================================
# SIGNOFF_MODE names the mode; the constraints read it as sign-off does.

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/checks.tcl

read_views
read_db $results/$stage.odb
read_constraints

set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
write_report $reports/timing_$mode.rpt {
  puts "mode $mode"
  puts "wns [format %.1f [worst_negative_slack -max]]"
  puts "tns [format %.1f [total_negative_slack -max]]"
  puts "hold [format %.1f [worst_slack -min]]"
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
