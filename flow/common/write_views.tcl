# ==============================================================================
# write_views.tcl : timing view of one corner, or the LEF abstract
# ==============================================================================
# VIEW names the corner (slow, typical, fast) or abstract. One corner a session,
# since with several loaded every view takes the slow clock-to-output.

source flow/common/stage.tcl

set view $::env(VIEW)
file mkdir $results/views

load_stage

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {$view eq "abstract"} {
  # The top routes over the tile on M7 alone, so every layer in use is blocked
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
} elseif {[routed [ord::get_db_block]]} {
  # A routed level has its tree: port budgets follow it. The arcs take the
  # final stage's extracted wires, which flat timing reads too. An extraction
  # in this session alone reaches the timer only through a SPEF, and views
  # written without one read hold at the tile's inputs up to 43 ps short.
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
  write_timing_model -library_name ${level}_$view -cell_name $level $results/views/${level}_$view.lib
} else {
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view -cell_name $level $results/views/${level}_$view.lib
}
