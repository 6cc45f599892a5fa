# ==============================================================================
# patch_picture.tcl : the dispatcher around the metal patch
# ==============================================================================
# Reads PICTURE_DEF and the mapped patch METAL_PATCH, and writes PICTURE_PNG
# of the area that holds the spares used, the gates freed and the registers
# rewired, with a margin, and only the nets that the patch connects. It needs
# the graphical session (openroad -gui) for the selection.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source $::env(METAL_PATCH)

set block [ord::get_db_block]
set names {}
foreach spare [dict get $patch spares_used] {
  lappend names [dict get $spare instance]
}
foreach gate [dict get $patch gates_freed] {
  lappend names [dict get $gate instance]
}
set nets {}
foreach item [dict get $patch connections] {
  lappend names [dict get $item instance]
  if {![string match spare_c*_lo [dict get $item net]] && ![string match spare_c*_hi [dict get $item net]]} {
    lappend nets [dict get $item net]
  }
}

# Spares, then freed gates, then the other rewired cells, each a colour
set boxes {}
foreach name [lsort -unique $names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: no instance $name in $::env(PICTURE_DEF)"
    exit 1
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach spare [dict get $patch spares_used] {
  select -type Inst -name [dict get $spare instance] -highlight 0
}
foreach gate [dict get $patch gates_freed] {
  select -type Inst -name [dict get $gate instance] -highlight 1
}
foreach name [lsort -unique $nets] {
  select -type Net -name $name -highlight 2
}

set margin 8.0
set area [list \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]] - $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]] - $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]] + $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]] + $margin}]]
puts "Picture area: $area"
save_image -area $area -width 900 \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
