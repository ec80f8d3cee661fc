# ---------------------------------------------------------------------------
# unit_straps.tcl    Metal5 straps over placed decoder units
# ---------------------------------------------------------------------------

# Each region is taken from where the placer put a unit's registers, the
# central 96% of them, widened by a margin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set margin [expr { round($::env(STRAP_MARGIN) * $dbu) }]
set regions {}
foreach unit $::env(STRAP_UNITS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { [string match $unit [$inst getName]] } {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 100 } {
    utl::error FLW 731 "straps: [llength $xs] instances match $unit"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low  [expr { int([llength $xs] * 0.02) }]
  set high [expr { int([llength $xs] * 0.98) }]
  set region [list [expr { [lindex $xs $low] - $margin }] [expr { [lindex $ys $low] - $margin }] \
                   [expr { [lindex $xs $high] + $margin }] [expr { [lindex $ys $high] + $margin }]]
  lappend regions $region
  utl::info FLW 735 [format "straps: %s over %.1f %.1f %.1f %.1f" $unit \
    {*}[lmap value $region { expr { $value / double($dbu) } }]]
}

# ---------------------------------------------------------------------------
# Rails, straps and stacks
# ---------------------------------------------------------------------------

# Each strap lies centred on a rail of its own net, so that it overlaps the
# Metal5 pads of that net's existing stacks under TopMetal1 and keeps clear
# of the other net's. The rails' nets are read from the grid's Metal1.
set rails [dict create]
set rail_segments [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "Metal1" } {
        set rail_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { [$box xMax] - [$box xMin] > 50 * $dbu } { dict set rails $rail_y $net }
        dict lappend rail_segments $rail_y [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch_rows [expr { round($::env(STRAP_PITCH) * $dbu / $row_height) }]
set half_width [expr { round($::env(STRAP_WIDTH) * $dbu / 2.0) }]
set step       [expr { round($::env(STRAP_VIA_STEP) * $dbu) }]
set reach      [expr { round($::env(STRAP_REACH) * $dbu) }]

set metal5 [[ord::get_db_tech] findLayer Metal5]

# The stacks reuse the cut arrays that the grid made for its rail stacks
set stack {}
foreach lower {1 2 3 4} {
  set pattern "via${lower}_[expr { $lower + 1 }]_6000_440_1_*"
  set found {}
  foreach via [$block getVias] {
    if { [string match $pattern [$via getName]] } { lappend found $via }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 732 "straps: [llength $found] grid vias match $pattern"
  }
  lappend stack [lindex $found 0]
}
set pad_width 0
foreach via $stack {
  set box [$via getBBox]
  set pad_width [expr { max($pad_width, [$box xMax] - [$box xMin]) }]
}

# Stacks keep clear of TopMetal1 straps, whose own stacks already sit there
set columns {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" } {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set halos {}
foreach blockage [$block getBlockages] {
  if { [$blockage getInstance] ne "NULL" } {
    set box [$blockage getBBox]
    lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Regions around each supply tap, where every rail gets a strap: the stacks
# under a tap's strap carry current that the rails take on to the cells
# under the next straps, and the straps share it among more stacks
set tap_reach [expr { round($::env(STRAP_TAP_REACH) * $dbu) }]
set core [$block getCoreArea]
set die  [$block getDieArea]
set tap_regions {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        if { ([$box yMin] + [$box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2 } {
          set bottom [$core yMin]
          set top    [expr { [$core yMin] + $tap_reach }]
        } else {
          set bottom [expr { [$core yMax] - $tap_reach }]
          set top    [$core yMax]
        }
        lappend tap_regions [list [expr { $centre_x - $tap_reach }] $bottom [expr { $centre_x + $tap_reach }] $top]
      }
    }
  }
}
if { [llength $tap_regions] == 0 } {
  utl::error FLW 736 "straps: no supply tap found"
}
utl::info FLW 737 "straps: [llength $tap_regions] tap regions of [expr { $tap_reach / double($dbu) }] um"

# TopMetal1 strap columns of each net
set net_columns [dict create VDD {} VSS {}]
foreach column_net {VDD VSS} {
  foreach swire [[$block findNet $column_net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" } {
        dict lappend net_columns $column_net [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# The halos that a strap on rail y would cross
proc rail_halos { y } {
  upvar halos halos half_width half_width
  set found {}
  foreach halo $halos {
    lassign $halo hx1 hy1 hx2 hy2
    if { $y + $half_width <= $hy1 || $y - $half_width >= $hy2 } { continue }
    lappend found [list $hx1 $hx2]
  }
  return $found
}

# A span less the halos on its rail. An end that stops short of a halo by
# no more than the reach runs on to it, so that the rail between gets
# stacks too.
proc span_pieces { left right y } {
  upvar reach reach halos halos half_width half_width
  set crossed [rail_halos $y]
  set pieces [list [list $left $right]]
  foreach halo $crossed {
    lassign $halo hx1 hx2
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if { $hx2 <= $a || $hx1 >= $b } { lappend kept $piece; continue }
      if { $hx1 > $a } { lappend kept [list $a $hx1] }
      if { $hx2 < $b } { lappend kept [list $hx2 $b] }
    }
    set pieces $kept
  }
  set extended {}
  foreach piece $pieces {
    lassign $piece a b
    foreach halo $crossed {
      lassign $halo hx1 hx2
      if { $hx1 >= $b && $hx1 - $b <= $reach } { set b $hx1 }
      if { $hx2 <= $a && $a - $hx2 <= $reach } { set a $hx2 }
    }
    lappend extended [list $a $b]
  }
  return $extended
}

# Straps every STRAP_PITCH over the unit regions, counted over the whole
# core so that the regions share one pattern; on every rail in the tap
# regions; and on every rail whose Metal1 ends at an SRAM halo in or
# beside a unit region, from the last TopMetal1 stack of its net to the
# halo, since such a rail is fed from one end only.
set straps 0
set stacks 0
set dead_ends 0
set flanks 0
set count 0
foreach y [lsort -integer [dict keys $rails]] {
  set phase [expr { $count % $pitch_rows }]
  incr count
  set net [dict get $rails $y]

  set spans {}
  foreach region $regions {
    lassign $region rx1 ry1 rx2 ry2
    if { $y < $ry1 || $y > $ry2 } { continue }
    if { $phase <= 1 } {
      lappend spans {*}[span_pieces $rx1 $rx2 $y]
    }
    foreach halo [rail_halos $y] {
      lassign $halo hx1 hx2
      if { $hx1 > $rx1 && $hx1 <= $rx2 + $reach } {
        set last {}
        foreach column [dict get $net_columns $net] {
          if { $y < [lindex $column 2] || $y > [lindex $column 3] } { continue }
          if { [lindex $column 1] <= $hx1 && ($last eq {} || [lindex $column 1] > [lindex $last 1]) } { set last $column }
        }
        if { $last ne {} } { lappend spans [list [lindex $last 0] $hx1]; incr dead_ends }
      }
      if { $hx2 < $rx2 && $hx2 >= $rx1 - $reach } {
        set last {}
        foreach column [dict get $net_columns $net] {
          if { $y < [lindex $column 2] || $y > [lindex $column 3] } { continue }
          if { [lindex $column 0] >= $hx2 && ($last eq {} || [lindex $column 0] < [lindex $last 0]) } { set last $column }
        }
        if { $last ne {} } { lappend spans [list $hx2 [lindex $last 1]]; incr dead_ends }
      }
    }
  }
  foreach region $tap_regions {
    lassign $region rx1 ry1 rx2 ry2
    if { $y < $ry1 || $y > $ry2 } { continue }
    lappend spans {*}[span_pieces [expr { max($rx1, [$core xMin]) }] [expr { min($rx2, [$core xMax]) }] $y]
  }

  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_left span_right
    if { $merged ne {} && $span_left <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max($span_right, [lindex $merged end 1]) }]
    } else {
      lappend merged $span
    }
  }

  # Each strap is cut to the Metal1 rail under it, and is kept only if it
  # gets a stack of its own
  set rail_pieces {}
  foreach segment [lsort -integer -index 0 [dict get $rail_segments $y]] {
    if { $rail_pieces ne {} && [lindex $segment 0] <= [lindex $rail_pieces end 1] } {
      lset rail_pieces end 1 [expr { max([lindex $segment 1], [lindex $rail_pieces end 1]) }]
    } else {
      lappend rail_pieces $segment
    }
  }
  set clipped {}
  foreach span $merged {
    lassign $span span_left span_right
    foreach segment $rail_pieces {
      lassign $segment segment_left segment_right
      set left  [expr { max($span_left, $segment_left) }]
      set right [expr { min($span_right, $segment_right) }]
      if { $right - $left >= $step } { lappend clipped [list $left $right] }
    }
  }

  foreach span $clipped {
    lassign $span left right
    set places {}
    for { set x [expr { $left + $step / 2 }] } { $x < $right } { incr x $step } {
      set clear 1
      foreach column $columns {
        lassign $column column_left column_right
        if { $x > $column_left - $step / 2 && $x < $column_right + $step / 2 } { set clear 0; break }
      }
      if { $clear } { lappend places $x }
    }
    # In a tap region a stack stands on each side of the grid's own stack
    # under a TopMetal1 strap of the rail's net, its pads abutting, so that
    # three stacks share the current that the rail draws there
    set beside {}
    foreach region $tap_regions {
      lassign $region rx1 ry1 rx2 ry2
      if { $y < $ry1 || $y > $ry2 } { continue }
      foreach column [dict get $net_columns $net] {
        lassign $column column_left column_right column_bottom column_top
        if { $y < $column_bottom || $y > $column_top } { continue }
        foreach x [list [expr { $column_left - $pad_width / 2 }] [expr { $column_right + $pad_width / 2 }]] {
          if { $x - $pad_width / 2 >= $left && $x + $pad_width / 2 <= $right && $x >= $rx1 && $x <= $rx2
               && $x ni $beside } {
            lappend beside $x
          }
        }
      }
    }
    # and the regular stacks give way to them, since their pads would overlap
    if { $beside ne {} } {
      set kept {}
      foreach x $places {
        set clear 1
        foreach other $beside {
          if { abs($x - $other) < $pad_width + $step / 10 } { set clear 0; break }
        }
        if { $clear } { lappend kept $x }
      }
      set places [concat $kept $beside]
      incr flanks [llength $beside]
    }
    if { [llength $places] == 0 } { continue }
    foreach halo [rail_halos $y] {
      lassign $halo hx1 hx2
      if { $hx1 < $right && $hx2 > $left } {
        utl::error FLW 734 "straps: a strap at y [expr { $y / double($dbu) }] um crosses an SRAM halo"
      }
    }

    set swire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $metal5 $left [expr { $y - $half_width }] $right [expr { $y + $half_width }] STRIPE
    incr straps
    foreach x $places {
      foreach via $stack { odb::dbSBox_create $swire $via $x $y STRIPE }
      incr stacks
    }
  }
}

utl::info FLW 733 "straps: $straps Metal5 straps and $stacks rail stacks ($flanks beside tap straps), $dead_ends rail ends at SRAM halos"
