# ==============================================================================
# spare_slack.tcl : worst slack through each spare that the patch uses
# ==============================================================================
# Reads PATHS_DB with its extracted wires PATHS_SPEF and the mapped patch
# METAL_PATCH, and prints for every used spare its master, origin, output net
# and the worst setup slack at SS and hold slack at FF of the paths through
# its output, in the mode that SIGNOFF_MODE names.

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/corners.tcl

read_top_corner_views {slow fast}
read_db $::env(PATHS_DB)
read_constraints_on_tree $clock_wire_layer
read_spef $::env(PATHS_SPEF)
source $::env(METAL_PATCH)

proc worst_through {pin type corner} {
  set paths [find_timing_paths -through $pin -path_delay $type -sort_by_slack -group_path_count 1 -scenes $corner]
  if {[llength $paths] == 0} {
    stage_error "no $type path passes $pin at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

set mode $::env(SIGNOFF_MODE)
foreach spare [dict get $patch spares_used] {
  set instance [dict get $spare instance]
  set outputs [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    stage_error "spare $instance has [llength $outputs] outputs"
  }
  puts [format "SPARE %s %s %s %.3f %.3f %s %.1f %.1f" $mode $instance [dict get $spare master] \
    [dict get $spare x_um] [dict get $spare y_um] [dict get $spare output] \
    [worst_through $outputs max slow] [worst_through $outputs min fast]]
}
