# ==============================================================================
# 3_power_grid.tcl : VDD, VDD_TRK and VSS grids and bump feed points
# ==============================================================================

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/common/floorplan.tcl
source flow/common/checks.tcl

load_stage

set block [ord::get_db_block]
set geometry [floorplan_geometry]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

foreach {name type} {VDD POWER VDD_TRK POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# The tiles run from the switched rail and every other cell from the
# always-on one; the first rule that matches a pin connects it
add_global_connection -net VDD_TRK -inst_pattern {^u_tile[0-7]$} -pin_pattern {^VDD(_TRK)?$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

dict for {tile inst} [tile_instances $block] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [[$iterm getNet] getName] ne "VDD_TRK"} {
      stage_error "[$inst getName]/[[$iterm getMTerm] getName] is not on VDD_TRK"
    }
  }
}
check_supplies $block

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TRK

# ------------------------------------------------------------------------------
# Spine and channels
# ------------------------------------------------------------------------------

# Rails, M5 and M6 over the spine's rows, M7 down to M6
define_pdn_grid -name spine -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid spine -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid spine -layer M2 -width $rail_width -followpins
foreach layer {m5 m6 m7} {
  set width [set ${layer}_strap_width]
  set pitch [set ${layer}_strap_pitch]
  add_pdn_stripe -grid spine -layer [string toupper $layer] -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset [set ${layer}_strap_offset] -nets {VDD VSS}
}

# M8 and M9 in the order of top_strap_nets. Over the spine the VDD_TRK
# straps join the tile columns to each other; on M9 they also join the north
# and south rows, and VSS runs unbroken over the whole die.
set top_strap_pitch [expr {[llength $top_strap_nets] * ($top_strap_width + $top_strap_spacing)}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid spine -layer $layer -width $top_strap_width -pitch $top_strap_pitch \
    -spacing $top_strap_spacing -offset $top_strap_offset -nets $top_strap_nets
}

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# M7 straps over each tile join its M6 supply pins to its own M8 straps,
# which the spine grid's M9 straps of the same nets cross. VDD_TRK takes the
# M7 strap nearest the tile's centre line, since its bumps give it one bump
# on that line against two of VSS.
define_pdn_grid -name tiles -macro -cells ste_tile -halo $tile_grid_halo -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width $tile_strap_width -pitch $tile_strap_pitch \
  -spacing [expr {$tile_strap_pitch / 2 - $tile_strap_width}] -offset $tile_strap_offset -nets {VSS VDD_TRK}
add_pdn_stripe -grid tiles -layer M8 -width $top_strap_width \
  -pitch [expr {2 * ($top_strap_width + $top_strap_spacing)}] \
  -spacing $top_strap_spacing -offset $top_strap_offset -nets {VDD_TRK VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid tiles -layers {M7 M8}
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# Position tables
# ------------------------------------------------------------------------------

# The spine's M5 straps pass over the tables and drop onto their M4 pins
define_pdn_grid -name tables -macro -cells $table_cell -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid tables -layers {M4 M5}

# Over the tables M6 is the only layer along the spine, and every net that
# passes a table pair runs on it. The spine's M6 straps are kept out of each
# table but for a band across its middle, which joins the M5 straps over the
# table to the grid above.
set m6 [[ord::get_db_tech] findLayer M6]
set obstructions {}
foreach table [macros_of_master $block $table_cell] {
  set box [$table getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set half_band [dbu [expr {$table_m6_band / 2}]]
  lappend obstructions [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [expr {$middle - $half_band}]]
  lappend obstructions [odb::dbObstruction_create $block $m6 [$box xMin] [expr {$middle + $half_band}] [$box xMax] [$box yMax]]
}

pdngen

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

foreach net {VDD VDD_TRK VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $reports/grid_$net.rpt
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Every bump stands on one lattice at the bump pitch, whose columns run
# through the die's middle line and whose rows stand half a pitch either
# side of the spine's middle line. A site whose pad lies wholly over a tile
# takes VDD_TRK or VSS, one over the spine VDD or VSS, and one over a
# channel or a tile's edge VSS alone. Each bump feeds every M9 strap of its
# net under its pad at a few points.
lassign [dict get $geometry die] die_left die_bottom die_right die_top
lassign [dict get $geometry spine] spine_left spine_bottom spine_right spine_top
set lattice_x [expr {($die_left + $die_right) / 2 + $bump_column_offset}]
set lattice_y [expr {($spine_bottom + $spine_top) / 2 + $bump_row_offset}]
set half_pad [expr {$bump_pad_size / 2}]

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

# Tile outlines and the lattice column nearest each tile's centre line, on
# which the drop check draws the tile's current
set tile_boxes {}
dict for {tile inst} [tile_instances $block] {
  set box [$inst getBBox]
  set outline [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set centre_x [expr {([lindex $outline 0] + [lindex $outline 2]) / 2}]
  set centre_y [expr {([lindex $outline 1] + [lindex $outline 3]) / 2}]
  set column [expr {round(($centre_x - $lattice_x) / $bump_pitch)}]
  set row [expr {round(($centre_y - $lattice_y) / $bump_pitch)}]
  dict set tile_boxes $tile [list $outline $column $row \
    [expr {$centre_x - ($lattice_x + $column * $bump_pitch)}]]
}

set first_column [expr {int(ceil(($die_left + $half_pad - $lattice_x) / $bump_pitch))}]
set last_column [expr {int(floor(($die_right - $half_pad - $lattice_x) / $bump_pitch))}]
set first_row [expr {int(ceil(($die_bottom + $half_pad - $lattice_y) / $bump_pitch))}]
set last_row [expr {int(floor(($die_top - $half_pad - $lattice_y) / $bump_pitch))}]

set bump_places {}
for {set i $first_column} {$i <= $last_column} {incr i} {
  for {set j $first_row} {$j <= $last_row} {incr j} {
    set x [expr {$lattice_x + $i * $bump_pitch}]
    set y [expr {$lattice_y + $j * $bump_pitch}]
    set net ""
    set over_tile 0
    dict for {tile entry} $tile_boxes {
      lassign $entry outline column row
      if {[pad_inside $x $y $outline]} {
        set net [tile_bump_net [expr {$i - $column}] [expr {$j - $row}]]
      }
      if {[pad_overlaps $x $y $outline]} {
        set over_tile 1
      }
    }
    if {$net eq "" && !$over_tile && [pad_inside $x $y [list $die_left $spine_bottom $die_right $spine_top]]} {
      set net [lindex $spine_bump_nets [expr {($i + $j) % 2}]]
    }
    if {$net eq ""} {
      set net VSS
    }
    lappend bump_places [list $net $x $y]
  }
}

# Every bump on the lattice, inside the die, and on a site of its own
set sites {}
foreach place $bump_places {
  lassign $place net x y
  set i [expr {($x - $lattice_x) / $bump_pitch}]
  set j [expr {($y - $lattice_y) / $bump_pitch}]
  if {abs($i - round($i)) * $bump_pitch > 1e-3 || abs($j - round($j)) * $bump_pitch > 1e-3} {
    stage_error "the $net bump at $x $y is off the lattice"
  }
  if {![pad_inside $x $y [list $die_left $die_bottom $die_right $die_top]]} {
    stage_error "the $net bump at $x $y has its pad outside the die"
  }
  set site "[expr {round($i)}] [expr {round($j)}]"
  if {[dict exists $sites $site]} {
    stage_error "two bumps on lattice site $site"
  }
  dict set sites $site $net
}

set straps [dict create VDD [m9_straps VDD] VDD_TRK [m9_straps VDD_TRK] VSS [m9_straps VSS]]
set sources [dict create VDD {} VDD_TRK {} VSS {}]
set bumps {}
foreach place $bump_places {
  lassign $place net x y
  set points 0
  foreach strap [dict get $straps $net] {
    lassign $strap x1 y1 x2 y2
    set strap_x [expr {($x1 + $x2) / 2}]
    if {abs($strap_x - $x) > $half_pad} {
      continue
    }
    foreach step $bump_feed_steps {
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

# Feed points for the sign-off configuration, as a TOML fragment
set toml [open $results/power_sources.toml w]
puts $toml "# Bump feed points of the ste_trk grid: layer, x and y in um on the straps"
puts $toml "# under each bump's pad. Written by flow/top/3_power_grid.tcl; do not edit."
puts $toml "\[power\]"
foreach net {VDD VDD_TRK VSS} {
  set points [lmap point [dict get $sources $net] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $toml

write_report $reports/bumps.rpt {
  puts [format "Lattice: columns at x = %.3f + k x %.1f um, rows at y = %.3f + k x %.1f um" \
    $lattice_x $bump_pitch $lattice_y $bump_pitch]
  dict for {tile entry} $tile_boxes {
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

save_stage
