# ==============================================================================
# bumps.tcl : bumps on one lattice, their check and feed points
# ==============================================================================

# The lattice's columns run through the die's middle line, shifted by
# bump_column_offset, and its rows stand bump_row_offset from the spine's
# middle line. A site whose pad lies wholly over a tile takes the net that
# tile_bump_net gives it, one over the spine the net of spine_bump_net, and
# one over a channel or a tile's edge VSS alone.
proc bump_lattice {geometry} {
  lassign [dict get $geometry die] die_left die_bottom die_right die_top
  lassign [dict get $geometry spine] spine_left spine_bottom spine_right spine_top
  list [expr {($die_left + $die_right) / 2 + $::bump_column_offset}] \
    [expr {($spine_bottom + $spine_top) / 2 + $::bump_row_offset}]
}

proc pad_inside {x y box} {
  lassign $box left bottom right top
  set half_pad [expr {$::bump_pad_size / 2}]
  expr {$x - $half_pad >= $left && $x + $half_pad <= $right && $y - $half_pad >= $bottom && $y + $half_pad <= $top}
}

proc pad_overlaps {x y box} {
  lassign $box left bottom right top
  set half_pad [expr {$::bump_pad_size / 2}]
  expr {$x + $half_pad > $left && $x - $half_pad < $right && $y + $half_pad > $bottom && $y - $half_pad < $top}
}

# Tile outlines, the lattice site nearest the middle of each tile's centre
# line, on which the drop check draws the tile's current, and the line's
# distance from that site's column
proc bump_tiles {block geometry} {
  lassign [bump_lattice $geometry] lattice_x lattice_y
  set tiles {}
  dict for {tile inst} [tile_instances $block] {
    set box [$inst getBBox]
    set outline [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set centre_x [expr {([lindex $outline 0] + [lindex $outline 2]) / 2}]
    set centre_y [expr {([lindex $outline 1] + [lindex $outline 3]) / 2}]
    set column [expr {round(($centre_x - $lattice_x) / $::bump_pitch)}]
    set row [expr {round(($centre_y - $lattice_y) / $::bump_pitch)}]
    dict set tiles $tile [list $outline $column $row [expr {$centre_x - ($lattice_x + $column * $::bump_pitch)}]]
  }
  return $tiles
}

# Every site of the lattice whose pad lies inside the die, with its net
proc lattice_bumps {block geometry} {
  lassign [dict get $geometry die] die_left die_bottom die_right die_top
  lassign [dict get $geometry spine] spine_left spine_bottom spine_right spine_top
  lassign [bump_lattice $geometry] lattice_x lattice_y
  set half_pad [expr {$::bump_pad_size / 2}]
  set tiles [bump_tiles $block $geometry]
  set first_column [expr {int(ceil(($die_left + $half_pad - $lattice_x) / $::bump_pitch))}]
  set last_column [expr {int(floor(($die_right - $half_pad - $lattice_x) / $::bump_pitch))}]
  set first_row [expr {int(ceil(($die_bottom + $half_pad - $lattice_y) / $::bump_pitch))}]
  set last_row [expr {int(floor(($die_top - $half_pad - $lattice_y) / $::bump_pitch))}]

  set places {}
  for {set i $first_column} {$i <= $last_column} {incr i} {
    for {set j $first_row} {$j <= $last_row} {incr j} {
      set x [expr {$lattice_x + $i * $::bump_pitch}]
      set y [expr {$lattice_y + $j * $::bump_pitch}]
      set net ""
      set over_tile 0
      dict for {tile entry} $tiles {
        lassign $entry outline column row
        if {[pad_inside $x $y $outline]} {
          set net [tile_bump_net [expr {$i - $column}] [expr {$j - $row}]]
        }
        if {[pad_overlaps $x $y $outline]} {
          set over_tile 1
        }
      }
      if {$net eq "" && !$over_tile && [pad_inside $x $y [list $die_left $spine_bottom $die_right $spine_top]]} {
        set net [spine_bump_net $i $j $x $y]
      }
      if {$net eq ""} {
        set net VSS
      }
      lappend places [list $net $x $y]
    }
  }
  return $places
}

# Every bump on the lattice, with its pad inside the die and on a site of its
# own, and each net where its region allows it
proc check_bump_lattice {places geometry} {
  lassign [dict get $geometry die] die_left die_bottom die_right die_top
  lassign [dict get $geometry spine] spine_left spine_bottom spine_right spine_top
  lassign [bump_lattice $geometry] lattice_x lattice_y
  set sites {}
  foreach place $places {
    lassign $place net x y
    set i [expr {($x - $lattice_x) / $::bump_pitch}]
    set j [expr {($y - $lattice_y) / $::bump_pitch}]
    if {abs($i - round($i)) * $::bump_pitch > 1e-3 || abs($j - round($j)) * $::bump_pitch > 1e-3} {
      stage_error "the $net bump at $x $y is off the lattice"
    }
    if {![pad_inside $x $y [list $die_left $die_bottom $die_right $die_top]]} {
      stage_error "the $net bump at $x $y has its pad outside the die"
    }
    if {$net eq "VDD" && ![pad_inside $x $y [list $die_left $spine_bottom $die_right $spine_top]]} {
      stage_error "the VDD bump at $x $y is not over the spine"
    }
    set site "[expr {round($i)}] [expr {round($j)}]"
    if {[dict exists $sites $site]} {
      stage_error "two bumps on lattice site $site"
    }
    dict set sites $site $net
  }
}

proc m9_straps {net} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  return $straps
}

# Each bump feeds every M9 strap of its net under its pad at a few points
proc write_bump_feed_points {places toml_file report_file} {
  set straps [dict create VDD [m9_straps VDD] VDD_TRK [m9_straps VDD_TRK] VSS [m9_straps VSS]]
  set sources [dict create VDD {} VDD_TRK {} VSS {}]
  set bumps {}
  set half_pad [expr {$::bump_pad_size / 2}]
  foreach place $places {
    lassign $place net x y
    set points 0
    foreach strap [dict get $straps $net] {
      lassign $strap x1 y1 x2 y2
      set strap_x [expr {($x1 + $x2) / 2}]
      if {abs($strap_x - $x) > $half_pad} {
        continue
      }
      foreach step $::bump_feed_steps {
        set point_y [expr {$y + $step}]
        if {$point_y >= $y1 && $point_y <= $y2} {
          dict lappend sources $net [list $strap_x $point_y]
          incr points
        }
      }
    }
    if {!$points} {
      stage_error "the $net bump at $x $y has no $net strap under its pad"
    }
    lappend bumps [list $net $x $y $points]
  }

  set toml [open $toml_file w]
  puts $toml "# Bump feed points of the ste_trk grid: layer, x and y in um on the straps"
  puts $toml "# under each bump's pad. Written by flow/top/3_power_grid.tcl; do not edit."
  puts $toml "\[power\]"
  foreach net {VDD VDD_TRK VSS} {
    set points [lmap point [dict get $sources $net] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  }
  close $toml

  set geometry [floorplan_geometry]
  lassign [bump_lattice $geometry] lattice_x lattice_y
  set tiles [bump_tiles [ord::get_db_block] $geometry]
  write_report $report_file {
    puts [format "Lattice: columns at x = %.3f + k x %.1f um, rows at y = %.3f + k x %.1f um" \
      $lattice_x $::bump_pitch $lattice_y $::bump_pitch]
    dict for {tile entry} $tiles {
      puts [format "Tile %d: centre line %.3f um from lattice column %d" $tile [lindex $entry 3] [lindex $entry 1]]
    }
    puts [format "%-8s %9s %9s %6s" net x y points]
    foreach bump $bumps {
      puts [format "%-8s %9.3f %9.3f %6d" {*}$bump]
    }
    foreach net {VDD VDD_TRK VSS} {
      set count [llength [lsearch -all -index 0 $bumps $net]]
      puts "$net: $count bumps, [llength [dict get $sources $net]] feed points"
    }
  }
}
