# ==============================================================================
# picture.tcl : routed picture with the spare clusters marked
# ==============================================================================
# Reads PICTURE_DEF and writes PICTURE_PNG, as the routed pictures do, with a
# ring around each spare cluster. The rings are obstructions on the pad
# layer, which nothing else uses, made in this session alone.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_} [$inst getName] match cluster]} {
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $clusters] == 0} {
  puts "Error: no spare cluster in $::env(PICTURE_DEF)"
  exit 1
}

# Ring of PICTURE_RING um about each cluster's cells, two and a half times
# as far out, so that it shows at the picture's scale
set layer [[ord::get_db_tech] findLayer Pad]
set width [ord::microns_to_dbu $::env(PICTURE_RING)]
set margin [expr {round(2.5 * $width)}]
dict for {cluster boxes} $clusters {
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set x1 [expr {$x1 - $margin}]
  set y1 [expr {$y1 - $margin}]
  set x2 [expr {$x2 + $margin}]
  set y2 [expr {$y2 + $margin}]
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 [expr {$y1 + $width}]
  odb::dbObstruction_create $block $layer $x1 [expr {$y2 - $width}] $x2 $y2
  odb::dbObstruction_create $block $layer $x1 $y1 [expr {$x1 + $width}] $y2
  odb::dbObstruction_create $block $layer [expr {$x2 - $width}] $y1 $x2 $y2
}
puts "Clusters marked: [dict size $clusters]"

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/V1 false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
