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
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "Metal1"
           && [$box xMax] - [$box xMin] > 50 * $dbu } {
        dict set rails [expr { ([$box yMin] + [$box yMax]) / 2 }] $net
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

# Straps every STRAP_PITCH, counted over the whole core so that the regions
# share one pattern
set straps 0
set stacks 0
set count 0
foreach y [lsort -integer [dict keys $rails]] {
  set phase [expr { $count % $pitch_rows }]
  incr count
  if { $phase > 1 } { continue }
  set net [dict get $rails $y]

  set spans {}
  foreach region $regions {
    lassign $region rx1 ry1 rx2 ry2
    if { $y >= $ry1 && $y <= $ry2 } { lappend spans [list $rx1 $rx2] }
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

  foreach span $merged {
    lassign $span x1 x2

    # A strap stops at the halo of any SRAM that it would cross
    set left  $x1
    set right $x2
    foreach halo $halos {
      lassign $halo hx1 hy1 hx2 hy2
      if { $y + $half_width <= $hy1 || $y - $half_width >= $hy2 } { continue }
      if { $hx2 <= $left || $hx1 >= $right } { continue }
      if { $hx1 <= $left } { set left $hx2 } elseif { $hx2 >= $right } { set right $hx1 } else {
        utl::error FLW 734 "straps: an SRAM halo lies inside the strap region"
      }
    }
    if { $right - $left < $step } { continue }

    # A strap that ends short of an SRAM halo runs on to it, so that the
    # rail between them gets stacks too
    foreach halo $halos {
      lassign $halo hx1 hy1 hx2 hy2
      if { $y + $half_width <= $hy1 || $y - $half_width >= $hy2 } { continue }
      if { $hx1 >= $right && $hx1 - $right <= $reach } { set right $hx1 }
      if { $hx2 <= $left && $left - $hx2 <= $reach } { set left $hx2 }
    }

    set swire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $metal5 $left [expr { $y - $half_width }] $right [expr { $y + $half_width }] STRIPE
    incr straps

    for { set x [expr { $left + $step / 2 }] } { $x < $right } { incr x $step } {
      set clear 1
      foreach column $columns {
        lassign $column column_left column_right
        if { $x > $column_left - $step / 2 && $x < $column_right + $step / 2 } { set clear 0; break }
      }
      if { !$clear } { continue }
      foreach via $stack { odb::dbSBox_create $swire $via $x $y STRIPE }
      incr stacks
    }
  }
}

utl::info FLW 733 "straps: $straps Metal5 straps and $stacks rail stacks"
