# ==============================================================================
# 1_bind.tcl : release 1.1's routed block timed with the low-power tiles
# ==============================================================================
# The low-power tile has release 1.0's abstract, so the routed block keeps
# every cell and wire, and the tiles' new timing views are read in place of
# the old. Each mode is timed at both corners on the start's extracted wires;
# a miss stops the stage, since no repair is written until one is needed.

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/top/corners.tcl
source flow/top/repair.tcl
source tools/layout_hooks.tcl

read_top_corner_views $timing_corners
read_db $::env(START_DB)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tile instances
# ------------------------------------------------------------------------------

set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ste_tile"} {
    incr tiles
  }
}
if {$tiles != 8} {
  stage_error "the start holds $tiles tile instances, not 8"
}

# ------------------------------------------------------------------------------
# Timing of one mode
# ------------------------------------------------------------------------------

# One mode a session, as sign-off times them: constraints read again in one
# session mix the modes' exceptions. The start's own parasitics serve, since
# its wires are unchanged. The session of the last mode saves the database.
set mode $::env(SIGNOFF_MODE)
read_constraints_on_tree $clock_wire_layer
foreach corner $timing_corners {
  read_spef -corner $corner $::env(START_SPEF)
}

puts "Mode $mode"
write_report $reports/1_bind_timing_$mode.rpt {
  report_corner_slacks $timing_corners
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format short
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format short
}

set misses 0
foreach corner $timing_corners {
  foreach check {max min} {
    set slack [sta::worst_slack -$check -scene $corner]
    if {$slack < 0} {
      puts [format "Miss: mode %s, %s, %s slack %.1f" $mode $corner $check $slack]
      report_checks -path_delay $check -scenes $corner -fields {slew cap fanout} -digits 1
      incr misses
    }
  }
}
if {$misses} {
  stage_error "$misses corner checks of mode $mode miss with the low-power tiles' views"
}

if {[info exists ::env(SAVE_STAGE)] && $::env(SAVE_STAGE)} {
  save_stage
}
