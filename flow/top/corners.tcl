# ==============================================================================
# corners.tcl : top sessions timed at several corners
# ==============================================================================
# The tile's timing view differs by corner, so each corner reads its own from
# TILE_VIEWS; the position tables' view is typical only and serves them all.

proc tile_view {corner} {
  set lib $::env(TILE_VIEWS)/ste_tile_$corner.lib
  if {![file exists $lib]} {
    stage_error "no tile view $lib for the $corner corner"
  }
  return $lib
}

proc read_top_corner_views {corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }

  # Standard cells first: their units (ps, fF) are those of the constraints
  foreach corner $corners {
    foreach lib [corner_cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [tile_view $corner]
  }
}

proc load_top_stage_at_corners {corners {clock_layer ""}} {
  read_top_corner_views $corners
  read_db $::env(RESULTS)/$::env(PREVIOUS).odb
  if {$clock_layer eq ""} {
    read_constraints
  } else {
    read_constraints_on_tree $clock_layer
  }
}

# Clock tree delay inside the tile from its view at one corner: the mean of
# the shortest and longest rising path, at the given slew on its clock pin
proc tile_clock_tree_delay {corner pin slew} {
  set channel [open [tile_view $corner]]
  set text [read $channel]
  close $channel

  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} {
    stage_error "the tile view at $corner has no pin $pin"
  }
  set pin_text [string range $text $start $end]

  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set arc [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $arc $pin_text -> template values]} {
      stage_error "the tile view at $corner has no $type on $pin"
    }
    set table [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $table $text -> index]} {
      stage_error "the tile view at $corner has no template $template"
    }
    set sum [expr {$sum + [interpolate [split $index ,] [split $values ,] $slew]}]
  }
  return [expr {$sum / 2}]
}

# Linear interpolation in a table of one variable, held at its ends
proc interpolate {points values at} {
  set last [expr {[llength $points] - 1}]
  if {$at <= [lindex $points 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index <= $last} {incr index} {
    set low [lindex $points [expr {$index - 1}]]
    set high [lindex $points $index]
    if {$at <= $high} {
      set low_value [lindex $values [expr {$index - 1}]]
      set high_value [lindex $values $index]
      return [expr {$low_value + ($high_value - $low_value) * ($at - $low) / ($high - $low)}]
    }
  }
  return [lindex $values $last]
}
