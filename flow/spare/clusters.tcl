# ==============================================================================
# clusters.tcl : spare cell clusters placed into free sites
# ==============================================================================
# Distances are Manhattan, in database units, between cell centres.

proc in_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Registers and units
# ------------------------------------------------------------------------------

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Placed registers by unit: {name x y} each, at the cell centre. The first
# unit whose instance patterns match takes a register.
proc registers_by_unit {block master_patterns units} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![matches_any [[$inst getMaster] getName] $master_patterns] || ![$inst isPlaced]} {
      continue
    }
    set name [$inst getName]
    set unit ""
    foreach {candidate patterns} $units {
      if {[matches_any $name $patterns]} {
        set unit $candidate
        break
      }
    }
    if {$unit eq ""} {
      stage_error "register $name is in no unit"
    }
    set box [$inst getBBox]
    dict lappend found $unit [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set ordered [dict create]
  foreach {unit patterns} $units {
    if {[dict exists $found $unit]} {
      dict set ordered $unit [dict get $found $unit]
    }
  }
  return $ordered
}

# Clusters of each unit in proportion to its registers: at least the least
# count each, whole parts of the shares first, then the largest remainders
proc allot_clusters {registers total least} {
  set sum 0
  dict for {unit list} $registers {
    incr sum [llength $list]
  }
  set allotted [dict create]
  set remainders {}
  set given 0
  dict for {unit list} $registers {
    set share [expr {double($total) * [llength $list] / $sum}]
    set whole [expr {max($least, int($share))}]
    dict set allotted $unit $whole
    incr given $whole
    lappend remainders [list $unit [expr {$share - $whole}]]
  }
  foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $total} {
      break
    }
    dict incr allotted [lindex $item 0]
    incr given
  }
  foreach item [lsort -real -increasing -index 1 $remainders] {
    if {$given <= $total} {
      break
    }
    if {[dict get $allotted [lindex $item 0]] > max(1, $least)} {
      dict incr allotted [lindex $item 0] -1
      incr given -1
    }
  }
  return $allotted
}

# ------------------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------------------

proc nearest_centre {x y centres} {
  set best -1
  set best_distance 0
  set index 0
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Weighted means of the points nearest each centre; a centre that no point
# is nearest keeps its place
proc move_centres {points weights centres} {
  set count [llength $centres]
  set sum_x [lrepeat $count 0.0]
  set sum_y [lrepeat $count 0.0]
  set sum_w [lrepeat $count 0.0]
  foreach point $points weight $weights {
    lassign $point x y
    set index [lindex [nearest_centre $x $y $centres] 0]
    lset sum_x $index [expr {[lindex $sum_x $index] + $weight * $x}]
    lset sum_y $index [expr {[lindex $sum_y $index] + $weight * $y}]
    lset sum_w $index [expr {[lindex $sum_w $index] + $weight}]
  }
  set moved {}
  foreach centre $centres x $sum_x y $sum_y w $sum_w {
    if {$w > 0} {
      lappend moved [list [expr {$x / $w}] [expr {$y / $w}]]
    } else {
      lappend moved $centre
    }
  }
  return $moved
}

# k-means from a start of equal shares: the points split into bands by
# height and each band into cells by x, all holding the same number of
# points, and each centre starts at its cell's mean
proc kmeans_centres {points count rounds} {
  set bands [expr {max(1, min($count, round(sqrt($count))))}]
  set by_y [lsort -real -index 1 $points]
  set total [llength $points]
  set centres {}
  set taken 0
  set first 0
  for {set band 0} {$band < $bands} {incr band} {
    set cells [expr {$count / $bands + ($band < $count % $bands ? 1 : 0)}]
    set last [expr {round(double($total) * ($taken + $cells) / $count) - 1}]
    set by_x [lsort -real -index 0 [lrange $by_y $first $last]]
    set size [llength $by_x]
    for {set cell 0} {$cell < $cells} {incr cell} {
      set part [lrange $by_x [expr {$size * $cell / $cells}] [expr {$size * ($cell + 1) / $cells - 1}]]
      if {[llength $part] == 0} {
        set part [lrange $by_x 0 0]
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $part {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend centres [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    }
    set taken [expr {$taken + $cells}]
    set first [expr {$last + 1}]
  }

  set weights [lrepeat $total 1.0]
  for {set round 0} {$round < $rounds} {incr round} {
    set centres [move_centres $points $weights $centres]
  }
  return $centres
}

# Farthest distance from a point to its nearest centre
proc farthest_distance {points centres} {
  set farthest -1
  foreach point $points {
    set farthest [expr {max($farthest, [lindex [nearest_centre {*}$point $centres] 1])}]
  }
  return $farthest
}

# Weighted k-means over every register from the units' own centres: a
# register beyond the aim from its nearest centre gains weight each round,
# which draws the centres out to the sparse edges of the register area. The
# round with the shortest farthest distance is kept.
proc cover_centres {points centres aim rounds growth} {
  set weights [lrepeat [llength $points] 1.0]
  set best_centres $centres
  set best [farthest_distance $points $centres]
  for {set round 0} {$round < $rounds && $best > $aim} {incr round} {
    set index 0
    foreach point $points {
      if {[lindex [nearest_centre {*}$point $centres] 1] > $aim} {
        lset weights $index [expr {[lindex $weights $index] * $growth}]
      }
      incr index
    }
    set centres [move_centres $points $weights $centres]
    set farthest [farthest_distance $points $centres]
    if {$farthest < $best} {
      set best $farthest
      set best_centres $centres
    }
  }
  return [list $best_centres $best]
}

# Minimax centres in turn: each centre moves to the middle of the points
# nearest it, in the Manhattan sense, which shortens the farthest distance.
# Returns the best centres and their farthest distance.
proc minimax_centres {points centres rounds} {
  set best $centres
  set best_distance [farthest_distance $points $centres]
  for {set round 0} {$round < $rounds} {incr round} {
    set count [llength $centres]
    set bounds [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set index [lindex [nearest_centre $x $y $centres] 0]
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      set box [lindex $bounds $index]
      if {$box eq {}} {
        set box [list $u $u $v $v]
      } else {
        lassign $box u1 u2 v1 v2
        set box [list [expr {min($u1, $u)}] [expr {max($u2, $u)}] [expr {min($v1, $v)}] [expr {max($v2, $v)}]]
      }
      lset bounds $index $box
    }
    set moved {}
    foreach centre $centres box $bounds {
      if {$box eq {}} {
        lappend moved $centre
        continue
      }
      lassign $box u1 u2 v1 v2
      set u [expr {($u1 + $u2) / 2.0}]
      set v [expr {($v1 + $v2) / 2.0}]
      lappend moved [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
    }
    set centres $moved
    set distance [farthest_distance $points $centres]
    if {$distance < $best_distance} {
      set best $centres
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The fewest centres that put every point within the aim: farthest points
# taken in turn from the point nearest the mean, each set then moved to its
# minimax centres. Returns {} where the limit does not reach the aim.
proc covering_centres {points aim limit rounds} {
  set mean_x 0.0
  set mean_y 0.0
  foreach point $points {
    set mean_x [expr {$mean_x + [lindex $point 0]}]
    set mean_y [expr {$mean_y + [lindex $point 1]}]
  }
  set first [lindex $points [lindex [nearest_centre [expr {$mean_x / [llength $points]}] [expr {$mean_y / [llength $points]}] $points] 0]]
  set centres [list $first]
  set distances [lmap point $points {
    expr {abs([lindex $point 0] - [lindex $first 0]) + abs([lindex $point 1] - [lindex $first 1])}
  }]
  while {1} {
    set farthest [tcl::mathfunc::max {*}$distances]
    if {$farthest <= $aim} {
      return $centres
    }
    # No set of this size comes within the aim while the farthest point is
    # more than twice the aim out, so only then are the centres moved
    if {$farthest <= 2 * $aim} {
      lassign [minimax_centres $points $centres $rounds] moved moved_distance
      if {$moved_distance <= $aim} {
        return $moved
      }
    }
    if {[llength $centres] >= $limit} {
      return {}
    }
    set next [lindex $points [lsearch -exact -real $distances $farthest]]
    lappend centres $next
    set distances [lmap point $points distance $distances {
      expr {min($distance, abs([lindex $point 0] - [lindex $next 0]) + abs([lindex $point 1] - [lindex $next 1]))}
    }]
  }
}

# k-means in which the first held centres stay where they are
proc kmeans_with_held {points centres held rounds} {
  set weights [lrepeat [llength $points] 1.0]
  for {set round 0} {$round < $rounds} {incr round} {
    set moved [move_centres $points $weights $centres]
    set centres [concat [lrange $centres 0 [expr {$held - 1}]] [lrange $moved $held end]]
  }
  return $centres
}

# Each unit's clusters by k-means over its own registers
proc unit_centres {registers allotted} {
  set centres {}
  dict for {unit list} $registers {
    if {[dict get $allotted $unit] > 0} {
      set points [lmap register $list {lrange $register 1 2}]
      set centres [concat $centres [kmeans_centres $points [dict get $allotted $unit] $::spread_rounds]]
    }
  }
  return $centres
}

proc all_points {registers} {
  set points {}
  dict for {unit list} $registers {
    set points [concat $points [lmap register $list {lrange $register 1 2}]]
  }
  return $points
}

# Centres of the clusters: those allotted to the units by their registers,
# spread over every register until each is within the aim. Where that spread
# cannot reach the aim, the fewest centres that do are placed first and the
# rest are allotted to the units and follow their registers. Returns the
# centres, numbered from the south-west in bands one pitch high, the
# farthest distance from a register to its nearest centre, the clusters of
# each unit that follow the registers, and the count of covering ones.
proc cluster_centres {registers total aim pitch} {
  set points [all_points $registers]
  set allotted [allot_clusters $registers $total 1]
  lassign [cover_centres $points [unit_centres $registers $allotted] $aim $::cover_rounds $::cover_growth] \
    centres farthest
  set covering 0
  if {$farthest > $aim} {
    set cover [covering_centres $points $aim $total $::minimax_rounds]
    if {$cover eq {}} {
      stage_error "$total clusters cannot put every register within [in_microns $aim] um of one"
    }
    set covering [llength $cover]
    set allotted [allot_clusters $registers [expr {$total - $covering}] 0]
    set centres [kmeans_with_held $points [concat $cover [unit_centres $registers $allotted]] $covering $::spread_rounds]
    set farthest [farthest_distance $points $centres]
  }

  set keyed [lmap centre $centres {
    list [expr {int([lindex $centre 1] / $pitch)}] [lindex $centre 0] $centre
  }]
  set centres [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
  return [list $centres $farthest $allotted $covering]
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Rows as {y_low y_high orient site_width origin_x x_low x_high}, and in
# ::free_spans the free spans {low high} of each row, on its sites: the row
# less every placed instance and every keep-out box {x1 y1 x2 y2}. Fences to
# join are {group x1 y1 x2 y2}: a row wholly inside one is split at its
# sides, and a row that it only partly covers is kept out under it.
# ::row_area is the area of the rows less the keep-outs alone.
proc find_free_spans {block keepouts fences} {
  set ::free_rows {}
  set by_low [dict create]
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lappend ::free_rows [list [$box yMin] [$box yMax] [$row getOrient] $site [lindex [$row getOrigin] 0] [$box xMin] [$box xMax]]
    dict lappend by_low [$box yMin] $index
    incr index
  }
  set ::row_lows [lsort -integer [dict keys $by_low]]
  set ::rows_at $by_low

  set fixed $keepouts
  set cuts {}
  foreach fence $fences {
    lassign $fence group x1 y1 x2 y2
    foreach index [rows_under $y1 $y2] {
      lassign [lindex $::free_rows $index] low high
      if {$low >= $y1 && $high <= $y2} {
        lappend cuts [list $x1 $low $x1 $high] [list $x2 $low $x2 $high]
      } else {
        lappend fixed [list $x1 $low $x2 $high]
      }
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set ::free_spans [spans_outside $fixed]
  set ::row_area [free_row_area]
  set ::free_spans [spans_outside [concat $fixed $cuts $cells]]
}

# Free spans of every row outside the boxes
proc spans_outside {boxes} {
  set taken [lrepeat [llength $::free_rows] {}]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach index [rows_under $y1 $y2] {
      lassign [lindex $::free_rows $index] low high orient site origin left right
      if {$x2 < $left || $x1 > $right} {
        continue
      }
      lset taken $index [concat [lindex $taken $index] [list [list $x1 $x2]]]
    }
  }

  set all {}
  foreach row $::free_rows row_taken $taken {
    lassign $row low high orient site origin left right
    set spans {}
    set from $left
    foreach span [lsort -integer -index 0 $row_taken] {
      lassign $span x1 x2
      add_free_span spans $from $x1 $site $origin
      set from [expr {max($from, $x2)}]
    }
    add_free_span spans $from $right $site $origin
    lappend all $spans
  }
  return $all
}

# A span from low to high, narrowed to whole sites
proc add_free_span {spans_name low high site origin} {
  upvar 1 $spans_name spans
  set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
  set high [expr {$origin + int(floor(double($high - $origin) / $site)) * $site}]
  if {$high > $low} {
    lappend spans [list $low $high]
  }
}

# Rows that overlap the heights y1 to y2
proc rows_under {y1 y2} {
  set found {}
  set start [lsearch -integer -bisect $::row_lows $y1]
  if {$start < 0} {
    set start 0
  }
  foreach low [lrange $::row_lows $start end] {
    if {$low >= $y2} {
      break
    }
    foreach index [dict get $::rows_at $low] {
      if {[lindex $::free_rows $index 1] > $y1} {
        lappend found $index
      }
    }
  }
  return $found
}

# Nearest place for a cell of the given width to the point x y:
# {distance row x} or {} where no span is wide enough. Rows are taken
# outwards from the point's height until they are farther than the best.
proc nearest_free_place {x y width} {
  set lows $::row_lows
  set middle [lsearch -integer -bisect $lows $y]
  set below $middle
  set above [expr {$middle + 1}]
  set best {}
  while {$below >= 0 || $above < [llength $lows]} {
    set low_distance [expr {$below >= 0 ? abs($y - [lindex $lows $below]) : 1e18}]
    set high_distance [expr {$above < [llength $lows] ? abs([lindex $lows $above] - $y) : 1e18}]
    if {$low_distance <= $high_distance} {
      set row_low [lindex $lows $below]
      incr below -1
    } else {
      set row_low [lindex $lows $above]
      incr above
    }
    set height [expr {[lindex $::free_rows [lindex [dict get $::rows_at $row_low] 0] 1] - $row_low}]
    set dy [expr {abs($row_low + $height / 2 - $y)}]
    if {$best ne {} && $dy - $height >= [lindex $best 0]} {
      break
    }
    foreach index [dict get $::rows_at $row_low] {
      set site [lindex $::free_rows $index 3]
      set origin [lindex $::free_rows $index 4]
      foreach span [lindex $::free_spans $index] {
        lassign $span low high
        if {$high - $low < $width} {
          continue
        }
        set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
        set place [expr {min(max($wanted, $low), $high - $width)}]
        set distance [expr {abs($place + $width / 2 - $x) + $dy}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $index $place]
        }
      }
    }
  }
  return $best
}

# Takes a cell's place out of its row's free spans
proc take_free_place {index place width} {
  set spans {}
  foreach span [lindex $::free_spans $index] {
    lassign $span low high
    if {$place >= $low && $place + $width <= $high} {
      if {$place > $low} {
        lappend spans [list $low $place]
      }
      if {$place + $width < $high} {
        lappend spans [list [expr {$place + $width}] $high]
      }
    } else {
      lappend spans $span
    }
  }
  lset ::free_spans $index $spans
}

# Free row area, in square database units
proc free_row_area {} {
  set area 0
  foreach row $::free_rows spans $::free_spans {
    set height [expr {[lindex $row 1] - [lindex $row 0]}]
    foreach span $spans {
      set area [expr {$area + ([lindex $span 1] - [lindex $span 0]) * $height}]
    }
  }
  return $area
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Creates cluster index at the centre x y: its tie cells and spare cells, each
# on the free place nearest the centre, widest first, with every input on a
# tie net. Returns the new instances as {name master x y}.
proc make_cluster {block index x y kinds tie_high tie_low fences} {
  set prefix [format "spare_c%02d" $index]
  set db [ord::get_db]

  set cells [list [list ${prefix}_tiehi $tie_high ""] [list ${prefix}_tielo $tie_low ""]]
  set copies [dict create]
  foreach {kind master_name count tie} $kinds {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list ${prefix}_${kind}_[next_copy copies $kind] $master_name $tie]
    }
  }
  set sized {}
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      stage_error "no master [lindex $cell 1]"
    }
    lappend sized [concat $cell [list $master [$master getWidth]]]
  }

  set high_net [odb::dbNet_create $block ${prefix}_hi]
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  set made {}
  foreach cell [lsort -integer -decreasing -index 4 $sized] {
    lassign $cell name master_name tie master width
    set place [nearest_free_place $x $y $width]
    if {$place eq {}} {
      stage_error "no free place for $name"
    }
    lassign $place distance row left
    take_free_place $row $left $width
    lassign [lindex $::free_rows $row] low high orient

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $left $low
    $inst setPlacementStatus PLACED
    set group [fence_group_at $fences [expr {$left + $width / 2}] [expr {($low + $high) / 2}]]
    if {$group ne ""} {
      [$block findGroup $group] addInst $inst
    }

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$master_name eq $tie_high} {
          $iterm connect $high_net
        } elseif {$master_name eq $tie_low} {
          $iterm connect $low_net
        }
      } elseif {$tie eq "hi"} {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
    }
    $inst setDoNotTouch 1
    lappend made [list $name $master_name $left $low [expr {$left + $width / 2}] [expr {($low + $high) / 2}]]
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
  return $made
}

# Next number of a kind within a cluster, from 0
proc next_copy {name key} {
  upvar 1 $name counts
  if {![dict exists $counts $key]} {
    dict set counts $key 0
  }
  set next [dict get $counts $key]
  dict incr counts $key
  return $next
}

proc fence_group_at {fences x y} {
  foreach fence $fences {
    lassign $fence group x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $group
    }
  }
  return ""
}

# Every cluster at its centre; returns the cells of each cluster by number
proc place_clusters {block centres fences} {
  set spares [dict create]
  set index 0
  foreach centre $centres {
    lassign $centre x y
    dict set spares $index [make_cluster $block $index [expr {round($x)}] [expr {round($y)}] \
      $::spare_kinds $::spare_tie_high $::spare_tie_low $fences]
    incr index
  }
  return $spares
}

proc cluster_size {kinds} {
  set size 0
  foreach {kind master count tie} $kinds {
    incr size $count
  }
  return $size
}

proc widest_kind {kinds} {
  set widest 0
  foreach {kind master_name count tie} $kinds {
    set widest [expr {max($widest, [[[ord::get_db] findMaster $master_name] getWidth])}]
  }
  return $widest
}

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------

# Master, place and orientation of every instance but fill, for the check
# that none moved or changed
proc placement_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}

# Start cells that are gone, moved, turned or given another master
proc placement_changes {block record} {
  set changes {}
  dict for {name entry} $record {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changes "$name removed"
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne $entry} {
      lappend changes "$name from {$entry} to {$now}"
    }
  }
  return $changes
}

# Distance from each register to the nearest spare logic cell:
# {farthest mean name}
proc spare_reach {registers spares} {
  set points [lmap spare $spares {lrange $spare 4 5}]
  set farthest -1
  set farthest_name ""
  set sum 0.0
  set count 0
  dict for {unit list} $registers {
    foreach register $list {
      lassign $register name x y
      set distance [lindex [nearest_centre $x $y $points] 1]
      set sum [expr {$sum + $distance}]
      incr count
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_name $name
      }
    }
  }
  return [list $farthest [expr {$sum / $count}] $farthest_name]
}

# Distance from each register to the nearest free place that a cell of the
# given width could take: {farthest name}
proc free_site_reach {registers width} {
  set farthest -1
  set farthest_name ""
  dict for {unit list} $registers {
    foreach register $list {
      lassign $register name x y
      set place [nearest_free_place $x $y $width]
      if {$place eq {}} {
        stage_error "no free place near $name"
      }
      if {[lindex $place 0] > $farthest} {
        set farthest [lindex $place 0]
        set farthest_name $name
      }
    }
  }
  return [list $farthest $farthest_name]
}

# Standard cells less taps, fill, tie cells and macros
proc logic_cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr count
  }
  return $count
}

# Each cluster's centre, the registers that it is nearest to and the unit
# that most of them are in
proc report_cluster_table {registers spares_by_cluster} {
  set centres {}
  dict for {cluster spares} $spares_by_cluster {
    set xs [lmap spare $spares {lindex $spare 4}]
    set ys [lmap spare $spares {lindex $spare 5}]
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                          [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  set served [lrepeat [llength $centres] {}]
  dict for {unit list} $registers {
    foreach register $list {
      set index [lindex [nearest_centre [lindex $register 1] [lindex $register 2] $centres] 0]
      set counts [lindex $served $index]
      dict incr counts $unit
      lset served $index $counts
    }
  }
  puts "Cluster   x (um)   y (um)  registers  most in"
  set index 0
  foreach centre $centres counts $served {
    set total 0
    set most ""
    set most_count 0
    dict for {unit count} $counts {
      incr total $count
      if {$count > $most_count} {
        set most $unit
        set most_count $count
      }
    }
    puts [format "c%02d     %8.2f %8.2f  %9d  %s" $index [in_microns [lindex $centre 0]] [in_microns [lindex $centre 1]] $total $most]
    incr index
  }
}

# Spare logic cells of every cluster, tie cells left out
proc spare_logic_cells {spares_by_cluster} {
  set cells {}
  dict for {cluster list} $spares_by_cluster {
    foreach spare $list {
      if {![string match *_tie* [lindex $spare 0]]} {
        lappend cells $spare
      }
    }
  }
  return $cells
}

proc write_spare_table {file spares_by_cluster} {
  set channel [open $file w]
  puts $channel "cluster,instance,master,x_um,y_um"
  dict for {cluster spares} $spares_by_cluster {
    foreach spare [lsort -index 0 $spares] {
      lassign $spare name master x y
      puts $channel [format "%02d,%s,%s,%.3f,%.3f" $cluster $name $master [in_microns $x] [in_microns $y]]
    }
  }
  close $channel
}
