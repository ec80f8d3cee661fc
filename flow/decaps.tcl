# ---------------------------------------------------------------------------
# decaps.tcl    Decoupling cells in the hot regions, before routing
# ---------------------------------------------------------------------------

# Decaps go into free sites of the strapped units and around each clock
# buffer, before detailed routing so that the router sees their Metal1. A
# decap_4 keeps its supply fingers 0.13 um inside its edge, and rule M1.b
# needs 0.05 um more from any other Metal1; a free site on each side
# (DECAP_GAP) keeps that whatever lies beside it. At most half of each free
# run is taken, which leaves room for the hold repair after routing.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set gap   [expr { $::env(DECAP_GAP) * $site_width }]
set masters {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } { utl::error FLW 751 "decaps: no master $name" }
  lappend masters $master
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

set regions {}
set reach [expr { $::env(DECAP_CLOCK_REACH) * $dbu }]
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set box [$inst getBBox]
    lappend regions [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
                          [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
}

# the strapped units, each over the central 96% of its registers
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
  if { [llength $xs] < 100 } { utl::error FLW 753 "decaps: [llength $xs] instances match $unit" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low  [expr { int([llength $xs] * 0.02) }]
  set high [expr { int([llength $xs] * 0.98) }]
  lappend regions [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# ---------------------------------------------------------------------------
# Free runs of sites
# ---------------------------------------------------------------------------

# Cells and hard blockages by row, as intervals along x
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } { continue }
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set placed 0
set count  0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y  [$box yMin]
  set row_top [$box yMax]
  set orient [$row getOrient]

  # the row's parts inside any region
  set spans {}
  foreach region $regions {
    lassign $region rx1 ry1 rx2 ry2
    if { $row_top <= $ry1 || $row_y >= $ry2 } { continue }
    lappend spans [list [expr { max($rx1, [$box xMin]) }] [expr { min($rx2, [$box xMax]) }]]
  }
  if { $spans eq {} } { continue }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if { $merged ne {} && $left <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max($right, [lindex $merged end 1]) }]
    } else {
      lappend merged $span
    }
  }

  set used [expr { [dict exists $taken $row_y] ? [dict get $taken $row_y] : {} }]
  foreach area $blocked {
    lassign $area bx1 by1 bx2 by2
    if { $row_top > $by1 && $row_y < $by2 } { lappend used [list $bx1 $bx2] }
  }
  set used [lsort -integer -index 0 $used]

  foreach span $merged {
    lassign $span start end
    set cursor $start
    foreach interval [concat $used [list [list $end $end]]] {
      lassign $interval used_left used_right
      if { $used_right <= $cursor } { continue }
      set free_left  [expr { [$box xMin] + (($cursor - [$box xMin] + $site_width - 1) / $site_width) * $site_width + $gap }]
      set free_right [expr { min($used_left, $end) - $gap }]
      set budget [expr { ($free_right - $free_left) / 2 }]
      set x $free_left
      foreach master $masters {
        set width [$master getWidth]
        while { $x + $width <= $free_left + $budget } {
          set inst [odb::dbInst_create $block $master "DECAP_$count"]
          incr count
          $inst setOrient $orient
          $inst setLocation $x $row_y
          $inst setPlacementStatus FIRM
          dict lappend taken $row_y [list $x [expr { $x + $width }]]
          set x [expr { $x + $width + $gap }]
          incr placed
        }
      }
      set cursor [expr { max($cursor, $used_right) }]
      if { $cursor >= $end } { break }
    }
  }
}

global_connect
check_placement
utl::info FLW 752 "decaps: $placed cells placed"
