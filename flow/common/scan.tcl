# ==============================================================================
# scan.tcl : scan flop swap and stitching by location
# ==============================================================================
# The kit's scan flops (SDFHx*) have QN only, like the DFFHQNx* that synthesis
# maps to, and no asynchronous reset. Chains therefore invert from flop to flop,
# which the test patterns allow for.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  return NULL
}

proc swappable {inst skip_pattern} {
  if {[string match $skip_pattern [$inst getName]]} {
    return 0
  }
  return [expr {[scan_twin [[$inst getMaster] getName]] ne "NULL"}]
}

proc scan_swap_growth {block skip_pattern} {
  set growth 0.0
  foreach inst [$block getInsts] {
    if {[swappable $inst $skip_pattern]} {
      set twin [scan_twin [[$inst getMaster] getName]]
      set growth [expr {$growth + [master_area $twin] - [master_area [$inst getMaster]]}]
    }
  }
  return $growth
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    stage_error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Each plain flop becomes its scan twin under the same name, with the scan
# enable on SE; SI stays open until the chains are stitched
proc swap_scan_flops {block skip_pattern enable_port} {
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![swappable $inst $skip_pattern]} continue
    set twin [scan_twin [[$inst getMaster] getName]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  return $swapped
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops {block} {
  return [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of one chain: up the western half of its strip, down the eastern half,
# so that both ends lie at the south edge by the scan ports
proc chain_order {flops} {
  set placed [lmap inst $flops {list {*}[centre $inst] $inst}]
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 2}]
}

# Strips of equal flop count, west to east, one chain each
proc split_by_x {flops count} {
  set placed [lsort -integer -index 0 [lmap inst $flops {list {*}[centre $inst] $inst}]]
  set total [llength $placed]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend groups [lmap entry [lrange $placed $first $last] {lindex $entry 2}]
  }
  return $groups
}

proc connect_chain {block chain flops} {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The unstitched output was tied low; its tie cell goes with it
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dangling_net $old
  }
  $bterm connect $net
}

proc remove_dangling_net {net} {
  if {[llength [$net getBTerms]]} return
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads]} return
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling_net $input
    }
  }
  odb::dbNet_destroy $net
}

# Stitches every scan flop into the chains whose clocks the list names, at most
# limit flops a chain; returns the chain lengths
proc stitch_scan_chains {block chain_clocks limit} {
  set by_clock {}
  foreach inst [scan_flops $block] {
    dict lappend by_clock [clock_port [$inst findITerm CLK]] $inst
  }

  set lengths {}
  dict for {clock flops} $by_clock {
    set chains [lsearch -all -exact $chain_clocks $clock]
    if {![llength $chains]} {
      stage_error "[llength $flops] scan flops on clock '$clock', which no chain takes"
    }
    foreach chain $chains strip [split_by_x $flops [llength $chains]] {
      if {[llength $strip] > $limit} {
        stage_error "chain $chain would hold [llength $strip] flops, over $limit"
      }
      connect_chain $block $chain [chain_order $strip]
      dict set lengths $chain [llength $strip]
    }
  }
  return $lengths
}
