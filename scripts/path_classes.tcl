# ==============================================================================
# path_classes.tcl : worst port and register paths of a level
# ==============================================================================

source flow/common/stage.tcl
source flow/common/corners.tcl

set corner slow
read_corner_views $corner
read_db $::env(RESULTS)/$::env(PREVIOUS).odb
read_constraints_on_tree M5
read_spef -corner $corner $::env(PATH_SPEF)

set registers [all_registers -edge_triggered]
set classes [list \
  "input to register"  [list -from [all_inputs] -to $registers] \
  "register to output" [list -from $registers -to [all_outputs]] \
  "register to register" [list -from $registers -to $registers]]

set out [open $::env(PATH_REPORT) w]
foreach {name selection} $classes {
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts $out [format "%-22s none" $name]
    continue
  }
  # One path a group comes back, so the worst of them is taken
  set path [lindex [lsort -real -index 0 [lmap candidate $paths {list [get_property $candidate slack] $candidate}]] 0 1]
  puts $out [format "%-22s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
