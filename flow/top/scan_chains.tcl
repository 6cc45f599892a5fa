# ==============================================================================
# scan_chains.tcl : scan chains of the top in narrow columns
# ==============================================================================

# Order of one chain: up and down columns of about the given width in um,
# west to east, an even number of them, so that both ends lie at the spine's
# south edge. The stock order climbs each half of a strip by height alone,
# which made hops of up to 274 um.
proc column_chain_order {flops width} {
  set placed [lsort -integer -index 0 [lmap inst $flops {list {*}[centre $inst] $inst}]]
  set left [lindex $placed 0 0]
  set span [expr {[lindex $placed end 0] - $left + 1}]
  set count [expr {2 * max(1, int(ceil(double($span) / [dbu [expr {2 * $width}]])))}]
  set columns [lrepeat $count {}]
  foreach entry $placed {
    set column [expr {min($count - 1, int(double([lindex $entry 0] - $left) * $count / $span))}]
    lset columns $column [concat [lindex $columns $column] [list $entry]]
  }
  set order {}
  set index 0
  foreach column $columns {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 $column] {
      lappend order [lindex $entry 2]
    }
    incr index
  }
  return $order
}

# Every scan flop into the chains whose clocks the list names, at most limit
# flops a chain, each chain a strip of the spine ordered in columns; returns
# the chain lengths
proc stitch_scan_columns {block chain_clocks limit width} {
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
      connect_chain $block $chain [column_chain_order $strip $width]
      dict set lengths $chain [llength $strip]
    }
  }
  return $lengths
}
