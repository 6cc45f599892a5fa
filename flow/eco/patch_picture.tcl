# ==============================================================================
# patch_picture.tcl : the spine around the patch, new cells marked
# ==============================================================================
# Reads PICTURE_DEF and the ECO stage's list of new cells beside it, and
# writes PICTURE_PNG of the area that holds them, with a margin.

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

set margin 6.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
save_image -area $area -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
