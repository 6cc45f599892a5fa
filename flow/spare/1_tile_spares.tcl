# ==============================================================================
# 1_tile_spares.tcl : spare cell clusters in the routed tile
# ==============================================================================
# Clusters go into the fill of the routed low-power tile. Every start cell
# keeps its master and place, and only the new tie nets are routed.

source flow/common/stage.tcl
source flow/tile/settings.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
source flow/spare/settings.tcl
source flow/spare/clusters.tcl

read_corner_views $timing_corners
read_db $::env(START_DB)
read_constraints_on_tree $clock_wire_layer
foreach corner $timing_corners {
  read_spef -corner $corner $::env(START_SPEF)
}

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $routing_layer_min-$routing_layer_max
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

puts "Start layout on its own extracted wires"
report_corner_slacks $timing_corners

# ------------------------------------------------------------------------------
# Count and free sites
# ------------------------------------------------------------------------------

set start_cells [placement_record $block]
set standard_cells [logic_cell_count $block]
set cluster_size [cluster_size $spare_kinds]
set clusters [expr {round($standard_cells * $spare_share / $cluster_size)}]
puts "Standard cells $standard_cells: $clusters clusters of $cluster_size spare cells"

remove_fillers
global_route -start_incremental

# Sites that a cluster may take: the fill of the rows, less the strips along
# the SRAM pins that the hold buffers of their inputs stand in
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
find_free_spans $block $keepouts {}

# ------------------------------------------------------------------------------
# Reach bound and centres
# ------------------------------------------------------------------------------

# Every register lies within the farthest free site distance of a site that a
# cluster may take, and once spread the centres lie within a cluster pitch of
# every register, so the sum of the two bounds each register's distance to
# its nearest spare cell
set registers [registers_by_unit $block $register_masters [dict get $spare_units $level]]
lassign [free_site_reach $registers [widest_kind $spare_kinds]] site_reach site_reach_name
set free_area [free_row_area]
set pitch [expr {sqrt(double($::row_area) / $clusters)}]
set bound [expr {ceil([in_microns [expr {$site_reach + $pitch}]])}]
set aim [expr {$pitch - [ord::microns_to_dbu [dict get $cover_margin $level]]}]

lassign [cluster_centres $registers $clusters $aim $pitch] centres centre_reach allotted covering
puts [format "Cluster centres: farthest register %.2f um from its nearest centre, aim %.2f um" \
  [in_microns $centre_reach] [in_microns $aim]]

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set spares [place_clusters $block $centres {}]
global_connect
check_supplies $block

set changes [placement_changes $block $start_cells]
if {[llength $changes]} {
  stage_error "[llength $changes] start cells moved or changed, such as [lrange $changes 0 2]"
}
puts "Start cells moved or resized: 0 of [dict size $start_cells]"

# ------------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------------

global_route -end_incremental
detailed_route \
  -bottom_routing_layer $routing_layer_min \
  -top_routing_layer $routing_layer_max \
  -droute_end_iter $route_passes \
  -output_drc $reports/1_spares_drc.rpt
set violations [count_route_violations $reports/1_spares_drc.rpt]
puts "Router violations left: $violations"
if {$violations} {
  stage_error "$violations router violations after the spares, see $reports/1_spares_drc.rpt"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set placed [spare_logic_cells $spares]
lassign [spare_reach $registers $placed] reach mean_reach reach_name
if {[in_microns $reach] > $bound} {
  stage_error "[in_microns $reach] um from $reach_name to the nearest spare, over the bound of $bound um"
}
write_spare_table $reports/spares.csv $spares

write_report $reports/1_spares.rpt {
  puts [format "Standard cells            %8d" $standard_cells]
  puts [format "Clusters                  %8d  of %d spare cells and 2 tie cells" $clusters $cluster_size]
  puts [format "Spare cells               %8d" [llength $placed]]
  puts [format "  covering every register  %6d" $covering]
  dict for {unit count} $allotted {
    puts [format "  %-22s  %6d  for %d registers" $unit $count [llength [dict get $registers $unit]]]
  }
  puts [format "Row area outside strips   %8.1f um2" [in_microns [in_microns $::row_area]]]
  puts [format "Free row area             %8.1f um2" [in_microns [in_microns $free_area]]]
  puts [format "Cluster pitch             %8.2f um" [in_microns $pitch]]
  puts [format "Farthest free site        %8.2f um  from %s" [in_microns $site_reach] $site_reach_name]
  puts [format "Reach bound               %8.0f um" $bound]
  puts [format "Farthest spare            %8.2f um  from %s" [in_microns $reach] $reach_name]
  puts [format "Mean distance to a spare  %8.2f um" [in_microns $mean_reach]]
  puts ""
  report_cluster_table $registers $spares
}

save_stage
