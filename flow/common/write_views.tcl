# ==============================================================================
# write_views.tcl : timing view of one corner, or the LEF abstract
# ==============================================================================
# VIEW names the corner (slow, typical, fast) or abstract. One corner a session,
# since with several loaded every view takes the slow clock-to-output.

source flow/common/stage.tcl

set view $::env(VIEW)
file mkdir $results/views

load_stage

if {$view eq "abstract"} {
  # The top routes over the tile on M7 alone, so every layer in use is blocked
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view -cell_name $level $results/views/${level}_$view.lib
}
