# ---------------------------------------------------------------------------
# clock_spread.tcl    Clock buffers spread to a limit per tile
# ---------------------------------------------------------------------------

# The tree places its buffers where the registers are densest, up to six in
# a 50 um tile. Buffers over the limit move to the nearest point of a tile
# with room, up to three tiles away, and the placer legalizes them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set tile  [expr { round($::env(CLOCK_TILE) * $dbu) }]
set limit $::env(CLOCK_TILE_LIMIT)
set margin [expr { 2 * $dbu }]

# Tiles count from the die's corner, as the drop analysis does
proc clock_tile_key { x y } {
  upvar die die tile tile
  return [list [expr { ($x - [$die xMin]) / $tile }] [expr { ($y - [$die yMin]) / $tile }]]
}

proc clock_tile_counts { } {
  upvar block block die die tile tile
  set counts [dict create]
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]] } { continue }
    set box [$inst getBBox]
    set key [clock_tile_key [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    dict lappend counts $key $inst
  }
  return $counts
}

# Legalizing can push a buffer back, so the spreading runs up to three times
set total 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set counts [clock_tile_counts]
  set peak 0
  dict for {key insts} $counts { set peak [expr { max($peak, [llength $insts]) }] }
  if { $pass == 1 } {
    utl::info FLW 743 "clock spread: [dict size $counts] tiles hold clock buffers, at most $peak"
  }
  if { $peak <= $limit } { break }

  set moved 0
  dict for {key insts} $counts {
    if { [llength $insts] <= $limit } { continue }
    lassign $key column row
    set x1 [expr { [$die xMin] + $column * $tile }]
    set y1 [expr { [$die yMin] + $row * $tile }]
    set centre_x [expr { $x1 + $tile / 2 }]
    set centre_y [expr { $y1 + $tile / 2 }]

    # The buffers nearest the tile's centre stay
    set ranked {}
    foreach inst $insts {
      set box [$inst getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) }]
      lappend ranked [list $distance $inst]
    }
    set ranked [lsort -real -index 0 $ranked]

    foreach entry [lrange $ranked $limit end] {
      set inst [lindex $entry 1]
      lassign [$inst getLocation] x y
      set box [$inst getBBox]
      set width  [expr { [$box xMax] - [$box xMin] }]
      set height [expr { [$box yMax] - [$box yMin] }]

      # the nearest point of a tile with room, up to three tiles away
      set best {}
      for { set dx -3 } { $dx <= 3 } { incr dx } {
        for { set dy -3 } { $dy <= 3 } { incr dy } {
          set neighbour [list [expr { $column + $dx }] [expr { $row + $dy }]]
          set count [expr { [dict exists $counts $neighbour] ? [llength [dict get $counts $neighbour]] : 0 }]
          if { ($dx == 0 && $dy == 0) || $count >= $limit } { continue }
          set left   [expr { max([$core xMin], $x1 + $dx * $tile) + $margin }]
          set bottom [expr { max([$core yMin], $y1 + $dy * $tile) + $margin }]
          set right  [expr { min([$core xMax], $x1 + ($dx + 1) * $tile) - $margin - $width }]
          set top    [expr { min([$core yMax], $y1 + ($dy + 1) * $tile) - $margin - $height }]
          if { $right < $left || $top < $bottom } { continue }
          set new_x [expr { min(max($x, $left), $right) }]
          set new_y [expr { min(max($y, $bottom), $top) }]
          set distance [expr { abs($new_x - $x) + abs($new_y - $y) }]
          if { $best eq {} || $distance < [lindex $best 0] } {
            set best [list $distance $new_x $new_y $neighbour]
          }
        }
      }
      if { $best eq {} } { continue }
      lassign $best distance new_x new_y neighbour
      $inst setLocation $new_x $new_y
      dict lappend counts $neighbour $inst
      incr moved
    }
  }

  detailed_placement
  incr total $moved
}

set counts [clock_tile_counts]
set peak 0
dict for {key insts} $counts { set peak [expr { max($peak, [llength $insts]) }] }
utl::info FLW 744 "clock spread: $total moves in [expr { $pass - 1 }] passes, at most $peak in a tile after legalizing"
