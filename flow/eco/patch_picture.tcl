# ==============================================================================
# patch_picture.tcl : the spine around the patch, new cells marked
# ==============================================================================
# Reads PICTURE_DEF and the ECO stage's list of new cells beside it, and
# writes PICTURE_PNG of the 90 x 50 um around their median, cells only. It
# needs the graphical session (openroad -gui) for the selection.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set channel [open [file dirname $::env(PICTURE_DEF)]/reports/1_patch_cells.txt]
set xs {}
set ys {}
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name master x y
  lappend xs $x
  lappend ys $y
  select -type Inst -name $name -highlight 0
}
close $channel

set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
set area [list [expr {$x - 45}] [expr {$y - 25}] [expr {$x + 45}] [expr {$y + 25}]]
save_image -area $area -width 900 \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
