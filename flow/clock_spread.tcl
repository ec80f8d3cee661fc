# ---------------------------------------------------------------------------
# clock_spread.tcl    Clock-tree cells spread to a limit per tile
# ---------------------------------------------------------------------------

# The tree places its buffers where the registers are densest, up to six in
# a 50 um tile. A clock-tree cell is a tree buffer or inverter, or any other
# cell with two pins on clock nets (the drop analysis counts the same).
# Cells over the limit move, one at a time, into the nearest tile with room
# up to three tiles away, and each move is legalized and kept only if the
# cell stays in its new tile; otherwise the next nearest tile is tried.
# Once spread, the clock-tree cells are fixed, so that the repairs and
# legalizing that follow move other cells round them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set tile  [expr { round($::env(CLOCK_TILE) * $dbu) }]
set limit $::env(CLOCK_TILE_LIMIT)
set margin [expr { 5 * $dbu }]

# Tiles count from the die's corner, as the drop analysis does
proc clock_tile_key { inst } {
  upvar die die tile tile
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  return [list [expr { ($x - [$die xMin]) / $tile }] [expr { ($y - [$die yMin]) / $tile }]]
}

set clock_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { continue }
  set name [$inst getName]
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } { incr on_clock }
  }
  if { [string match clkbuf_* $name] || [string match clkload* $name] || $on_clock >= 2 } {
    lappend clock_cells $inst
  }
}

proc clock_tile_counts { } {
  upvar clock_cells clock_cells die die tile tile
  set counts [dict create]
  foreach inst $clock_cells { dict lappend counts [clock_tile_key $inst] $inst }
  return $counts
}

proc clock_tile_peak { counts } {
  set peak 0
  dict for {key insts} $counts { set peak [expr { max($peak, [llength $insts]) }] }
  return $peak
}

set counts [clock_tile_counts]
utl::info FLW 743 "clock spread: [llength $clock_cells] clock-tree cells in [dict size $counts] tiles, at most [clock_tile_peak $counts]"

set moved 0
set failed 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set counts [clock_tile_counts]
  if { [clock_tile_peak $counts] <= $limit } { break }
  dict for {key insts} $counts {
    if { [llength $insts] <= $limit } { continue }
    lassign $key column row
    set x1 [expr { [$die xMin] + $column * $tile }]
    set y1 [expr { [$die yMin] + $row * $tile }]
    set centre_x [expr { $x1 + $tile / 2 }]
    set centre_y [expr { $y1 + $tile / 2 }]

    # The cells nearest the tile's centre stay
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

      # the nearest point of each tile with room, up to three tiles away
      set counts [clock_tile_counts]
      set candidates {}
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
          lappend candidates [list [expr { abs($new_x - $x) + abs($new_y - $y) }] $new_x $new_y $neighbour]
        }
      }

      set placed 0
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance new_x new_y neighbour
        $inst setLocation $new_x $new_y
        detailed_placement
        if { [clock_tile_key $inst] eq $neighbour } {
          set placed 1
          break
        }
      }
      if { $placed } {
        incr moved
      } else {
        $inst setLocation $x $y
        detailed_placement
        incr failed
      }
    }
  }
}

foreach inst $clock_cells { $inst setPlacementStatus FIRM }
set counts [clock_tile_counts]
utl::info FLW 744 "clock spread: $moved moves, $failed without a tile, at most [clock_tile_peak $counts] in a tile; clock-tree cells fixed"
