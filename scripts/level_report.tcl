# ==============================================================================
# level_report.tcl : utilization, clocks and threshold area of a level
# ==============================================================================
# REPORT_DB names the level's database and REPORT_SPEF its extracted wires;
# without a SPEF the level has no tree yet and only its area is reported.
# The slow and the fast corner are timed together: the level's clocks are
# all primary, so no generated clock can mix their latencies.

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl

set corners {slow fast}
set report  $::env(REPORT_OUT)
set spef    $::env(REPORT_SPEF)

# ------------------------------------------------------------------------------
# Views and database
# ------------------------------------------------------------------------------

# Blocks inside the level have a view of each corner (NAME_CORNER.lib)
define_corners {*}$corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib [corner_cell_libs $corner] {
    read_liberty -corner $corner $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
  foreach view $::env(BLOCK_VIEWS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $view]
  }
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

proc um2 {box} {
  expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}
}

# Cells, taps and macros over the core, as the floorplan sizes it; fill and
# decap cells (spacers) stay out. Spare cells and their tie cells (instances
# spare_*) are counted apart and left out of the utilization that is held to
# the floorplan, which was sized from the design's cells alone.
set area [dict create logic 0.0 slvt 0.0 tap 0.0 macro 0.0 spacer 0.0 spare 0.0]
set counts [dict create logic 0 slvt 0 tap 0 macro 0 spacer 0 spare 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind spacer
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind logic
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
      dict set area slvt [expr {[dict get $area slvt] + $size}]
    }
  }
  dict incr counts $kind
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}
if {![dict get $counts logic]} {
  stage_error "no standard cells in $::env(REPORT_DB)"
}
set core_area [um2 [$block getCoreArea]]
set used [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_area}]
set spared_utilization [expr {100.0 * ($used + [dict get $area spare]) / $core_area}]
set slvt_area_share [expr {100.0 * [dict get $area slvt] / [dict get $area logic]}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Before the level's tree its clocks are ideal, and nothing is measured
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# Insertion from report_clock_latency (earliest and latest arrival at the
# register clock pins, rising edge) and skew from report_clock_skew (between
# registers joined by a path, with CRPR), each by clock and corner
proc clock_figures {clock corner} {
  with_output_to_variable latency {
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
  set rising [lindex [split [string map [list "fall -> fall" \x01] $latency] \x01] 0]
  if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $rising -> early late]} {
    stage_error "unparsed clock latency of $clock at $corner: $latency"
  }
  set skews {}
  foreach side {setup hold} {
    with_output_to_variable text {
      report_clock_skew -$side -clocks $clock -scenes $corner -digits 1
    }
    if {![regexp -line {^\s*([-\d.]+)\s+(setup|hold) skew\s*$} $text -> skew]} {
      stage_error "unparsed $side skew of $clock at $corner: $text"
    }
    lappend skews $skew
  }
  list $early $late {*}$skews
}

write_report $report {
  puts "level            $level"
  puts "database         $::env(REPORT_DB)"
  puts "parasitics       [expr {$spef eq "" ? "none (no clock tree yet)" : $spef}]"
  puts ""
  puts [format "core area        %12.1f um2" $core_area]
  foreach kind {logic tap macro spacer spare} {
    puts [format "%-16s %12.1f um2  %7d instances" "$kind area" [dict get $area $kind] [dict get $counts $kind]]
  }
  puts "                 (macros are SRAMs and hardened blocks, spacers fill and decap cells,"
  puts "                 spares the spare cells and their tie cells)"
  puts [format "utilization      %12.1f %%  (logic, taps and macros over the core, spares left out)" $utilization]
  puts [format "with spares      %12.1f %%" $spared_utilization]
  puts [format "slvt area        %12.1f um2  %7d cells  %.1f %% of logic area" \
    [dict get $area slvt] [dict get $counts slvt] $slvt_area_share]
  puts ""
  if {$spef eq ""} {
    puts "clocks           ideal: the level has no clock tree at this stage, so no insertion or skew"
    puts "                 is measured"
  } else {
    puts [format "%-10s %-6s %10s %10s %10s %10s %10s" clock corner "insert min" "insert max" spread "skew setup" "skew hold"]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      foreach corner $corners {
        lassign [clock_figures $clock $corner] early late setup hold
        puts [format "%-10s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f" $clock $corner $early $late \
          [expr {$late - $early}] $setup $hold]
      }
    }
    puts ""
    puts "Times in ps. Insertion is the earliest and latest rising arrival at the register clock"
    puts "pins, derates included, and spread their difference. Skew is that of report_clock_skew,"
    puts "between registers joined by a path, with uncertainty and CRPR."
  }
}
