# ==============================================================================
# floorplan_check.tcl : placed design against its floorplan and scan settings
# ==============================================================================
# Reads CHECK_SETTINGS (a level's settings.tcl, which sources the variant
# that TILE_VARIANT_SETTINGS names) and CHECK_DEF, with the views named by
# TECH_LEF, CELL_LEFS and MACRO_LEFS; CHECK_MACROS lists the SRAM masters
# that the level places. Prints one line a check and exits 1 if any fails.

source $::env(CHECK_SETTINGS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc verdict {name pass figure} {
  global failures
  if {$pass} {
    puts [format "PASS  %-22s %s" $name $figure]
  } else {
    puts [format "FAIL  %-22s %s" $name $figure]
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area_of {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die [$block getDieArea]

# The core's box is that of its rows, which stop at a macro column that
# spans the core's height (the derivative's banks), so the macros join it
set boxes [lmap row [$block getRows] {$row getBBox}]
lappend boxes {*}[lmap macro $macros {$macro getBBox}]
set core [odb::Rect]
$core init [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $frozen_die frozen_width frozen_height
verdict outline [expr {abs([um [$die dx]] - $frozen_width) < 0.001 && abs([um [$die dy]] - $frozen_height) < 0.001}] \
  [format "%.2f x %.2f um (%.0f um2), aspect %.3f, frozen at %.2f x %.2f um" \
    [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] $aspect $frozen_width $frozen_height]

set used 0.0
foreach inst [concat $macros $cells] {
  set used [expr {$used + [area_of [$inst getBBox]]}]
}
set utilization [expr {$used / [area_of $core]}]
verdict utilization [expr {abs($utilization - $core_utilization) <= 0.03}] \
  [format "%.1f%% against %.0f%% (cells, taps and macros over the core)" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# ------------------------------------------------------------------------------
# Macros: masters, orientation, pins toward the centre, keep-outs
# ------------------------------------------------------------------------------

# Every SRAM is of a master that the level lists, and each listed master is placed
set sram_masters {}
foreach macro $macros {
  set name [[$macro getMaster] getName]
  if {[string match $centre_facing_masters $name]} {
    dict incr sram_masters $name
  }
}
set listed [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : {}}]
set foreign [lmap name [dict keys $sram_masters] {expr {$name in $listed ? [continue] : $name}}]
set absent [lmap name $listed {expr {[dict exists $sram_masters $name] ? [continue] : $name}}]
verdict macro_masters [expr {[llength $listed] && ![llength $foreign] && ![llength $absent]}] \
  [format "%s; listed %s%s%s" \
    [join [lmap {name count} $sram_masters {format "%d %s" $count $name}] ", "] \
    [expr {[llength $listed] ? [join $listed ", "] : "none (CHECK_MACROS)"}] \
    [expr {[llength $foreign] ? "; not listed: [join $foreign {, }]" : ""}] \
    [expr {[llength $absent] ? "; not placed: [join $absent {, }]" : ""}]]

# The kit's SRAMs have their pins on the west side in R0, the east side in MY
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set turned {}
set facing_count 0
foreach macro $macros {
  if {![string match $centre_facing_masters [[$macro getMaster] getName]]} continue
  incr facing_count
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set orient [$macro getOrient]
  set facing [expr {$orient eq "R0" ? "west" : ($orient eq "MY" ? "east" : "none")}]
  if {($facing eq "west" && $centre < $middle) || ($facing eq "east" && $centre > $middle) || $facing eq "none"} {
    lappend turned "[$macro getName] $orient"
  }
}
verdict macro_orientation [expr {$facing_count && ![llength $turned]}] \
  [expr {[llength $turned] ? "pins away from the centre: $turned" : "$facing_count SRAMs, pins toward the centre"}]

set intruders 0
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set low [expr {[$box yMin] - $halo}]
  set high [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $right && $left < [$other xMax] && [$other yMin] < $high && $low < [$other yMax]} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

set strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr strips
  }
}
verdict pin_strips [expr {$strips >= [llength $macros]}] "$strips soft blockages beside [llength $macros] macro pin sides"

# ------------------------------------------------------------------------------
# Ports: signal pins on the spine-facing edge, supply pins on the top layer
# ------------------------------------------------------------------------------

# Edge of a pin shape on the die boundary
proc pin_edge {box die} {
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

# First entry of the settings' pin_edges whose pattern the port matches
proc wanted_edge {name} {
  foreach {pattern edge} $::pin_edges {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return $edge
    }
  }
  return none
}

set stray {}
set supply_layers {}
set signal_count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } else {
        incr signal_count
        if {[pin_edge $box $die] ne [wanted_edge [$bterm getName]] || $layer ni $pin_layers} {
          lappend stray [$bterm getName]
        }
      }
    }
  }
}
verdict pin_side [expr {$signal_count && ![llength $stray]}] \
  [expr {[llength $stray] ? "off their edge or layers: [lrange $stray 0 5]" : "$signal_count signal pins on their edges and layers"}]

# Where the banks stand in columns along the west and east edges (the
# derivative), the signal pins lie between the columns' pin strips
if {[info exists bank_column_size]} {
  set west_edge [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] xMin}]] 0]
  set east_edge [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] xMax}]] end]
  set west_column [lmap macro $macros {expr {[[$macro getBBox] xMin] == $west_edge ? $macro : [continue]}}]
  set east_column [lmap macro $macros {expr {[[$macro getBBox] xMax] == $east_edge ? $macro : [continue]}}]
  set reach [ord::microns_to_dbu [expr {$macro_halo + $bank_pin_strip}]]
  set low [expr {[tcl::mathfunc::max {*}[lmap macro $west_column {[$macro getBBox] xMax}]] + $reach}]
  set high [expr {[tcl::mathfunc::min {*}[lmap macro $east_column {[$macro getBBox] xMin}]] - $reach}]
  set outside {}
  set least {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre < $low || $centre > $high} {
          lappend outside [$bterm getName]
        }
        lappend least [expr {min($centre - $low, $high - $centre)}]
      }
    }
  }
  set least [expr {[llength $least] ? [tcl::mathfunc::min {*}$least] : 0}]
  verdict pin_columns [expr {[llength $west_column] == $bank_column_size && [llength $east_column] == $bank_column_size &&
                             $signal_count && ![llength $outside]}] \
    [format "%d and %d banks in the west and east columns; %s" [llength $west_column] [llength $east_column] \
      [expr {[llength $outside] ? "pins over a column or its strip: [lrange $outside 0 5]" : \
        [format "pins between %.2f and %.2f um, %.2f um clear of the strips at the least" \
          [um $low] [um $high] [um $least]]}]]
}

set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq $supply_pin_layer}] "supply pins on [join $supply_layers {, }]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Layer names above the top layer, looked for in the DEF's pins and wires
set top_level [[$tech findLayer $routing_layer_max] getRoutingLevel]
set higher {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend higher [$layer getName]
  }
}
set pattern "\\m([join $higher |])\\M"
set above {}
set section ""
set channel [open $::env(CHECK_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(PINS|NETS|SPECIALNETS) } $line -> section]} continue
  if {[regexp {^END } $line]} {
    set section ""
  }
  if {$section ne "" && [regexp $pattern $line]} {
    lappend above $section
  }
}
close $channel
set above [lsort -unique $above]
verdict routing_layers [expr {![llength $above] && $routing_layer_max eq "M6"}] \
  [expr {[llength $above] ? "$routing_layer_max exceeded in [lsort -unique $above]" : "M1 to $routing_layer_max, nothing above"}]

# ------------------------------------------------------------------------------
# Scan chains: length, one clock each, every scan flop on a chain
# ------------------------------------------------------------------------------

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "(undriven)"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst getFirstInput] getNet]
    }
  }
  return "(unknown)"
}

# The cell that a scan input reads, through buffers and inverters
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors [$output getNet]]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [reaches_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set stitched {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $length <= $scan_chain_limit + 1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      if {[reaches_port $net "scan_out\[$chain\]"] && $length} {
        set ended 1
      }
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $stitched [$flop getName]]} {
      break
    }
    dict set stitched [$flop getName] $chain
    lappend clocks [clock_source [$flop findITerm CLK]]
    incr length
    set net [[$flop findITerm QN] getNet]
    if {[reaches_port $net "scan_out\[$chain\]"]} {
      set ended 1
      break
    }
  }
  set clocks [lsort -unique $clocks]
  set wanted [lindex $scan_chain_clocks $chain]
  if {!$ended || $length > $scan_chain_limit || $clocks ne [list $wanted]} {
    lappend chain_faults "chain $chain: $length flops, clocks $clocks, ends at scan_out $ended"
  }
  puts [format "      chain %-2d %4d flops on %s" $chain $length [join $clocks {, }]]
}
verdict scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "$scan_chains chains, at most $scan_chain_limit flops, one clock each"}]

set loose 0
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]] && ![dict exists $stitched [$cell getName]]} {
    incr loose
  }
}
set plain 0
foreach cell $cells {
  if {[string match DFF* [[$cell getMaster] getName]] && ![string match $scan_skip_pattern [$cell getName]]} {
    incr plain
  }
}
verdict scan_coverage [expr {$loose == 0 && $plain == 0 && [dict size $stitched]}] \
  "[dict size $stitched] scan flops stitched, $loose left off the chains, $plain plain flops outside synchronizers"

puts ""
puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
