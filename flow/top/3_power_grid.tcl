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

# Every bump on one lattice at the bump pitch; the feed points under each
# pad go to the sign-off configuration and the bump list to a report
source flow/top/bumps.tcl

set bump_places [lattice_bumps $block $geometry]
check_bump_lattice $bump_places $geometry
write_bump_feed_points $bump_places $results/power_sources.toml $reports/bumps.rpt

save_stage
