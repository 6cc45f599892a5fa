# ==============================================================================
# changed_paths.tcl : worst slack at the ECO's changed register inputs
# ==============================================================================
# Reads PATHS_DB with its extracted wires PATHS_SPEF and the points that the
# patch rebuilt (PATHS_POINTS, register/pin a line), and prints the worst setup
# slack at the slow corner and hold slack at the fast one over those points,
# in the mode that SIGNOFF_MODE names. The same points serve the start and the
# patched database.

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/corners.tcl
source flow/top/repair.tcl

read_top_corner_views {slow fast}
read_db $::env(PATHS_DB)
read_constraints_on_tree $clock_wire_layer
read_spef $::env(PATHS_SPEF)

set channel [open $::env(PATHS_POINTS)]
set points [split [string trim [read $channel]] \n]
close $channel

set pins {}
foreach point $points {
  regexp {^(.*)/([^/]+)$} $point -> register pin
  set cells [get_cells [string map {[ ? ] ?} $register]\$*]
  if {[llength $cells] != 1} {
    stage_error "register $register matches [llength $cells] cells"
  }
  lappend pins [get_pins -of_objects $cells -filter "lib_pin_name == $pin"]
}

proc worst {pins type corner} {
  set paths [find_timing_paths -to $pins -path_delay $type -sort_by_slack -group_path_count 1 -scenes $corner]
  if {[llength $paths] == 0} {
    stage_error "no $type path ends at the changed points at $corner"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

lassign [worst $pins max slow] setup setup_pin
lassign [worst $pins min fast] hold hold_pin
puts [format "CHANGED PATHS %s %d points: setup %.1f ps at SS (%s), hold %.1f ps at FF (%s)" \
  $::env(SIGNOFF_MODE) [llength $pins] $setup $setup_pin $hold $hold_pin]
