# ---------------------------------------------------------------------------
# sram_trunk.tcl    SRAM clock pins on a trunk of their own
# ---------------------------------------------------------------------------

# A speed grade gives every SRAM clock pin its own trunk from the clock
# port, laid here once the register tree stands (the pins were parked off
# the clock before it, sram_park.tcl). SRAMs whose pins lie within SRAM_TRUNK_GROUP um of each
# other share a group buffer, which drives one leaf buffer for each SRAM.
# The root stands by the port and reaches each group buffer along the
# shortest path clear of the macros, with repeaters at most SRAM_TRUNK_STEP
# um apart. The tree stage (gate_balance.tcl) sets each SRAM's lead
# with delay cells ahead of its leaf. Releases 2.0 and 2.1 do not set
# SRAM_TRUNK_STEP.
if {![info exists ::env(SRAM_TRUNK_STEP)] || $::env(SRAM_TRUNK_STEP) eq ""} { return }

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set step  [expr {round($::env(SRAM_TRUNK_STEP) * $dbu)}]
set reach [expr {round($::env(SRAM_TRUNK_GROUP) * $dbu)}]
set trunk_master [$db findMaster $::env(SRAM_TRUNK_BUFFER)]
set leaf_master  [$db findMaster $::env(SRAM_TRUNK_LEAF)]
if {$trunk_master eq "NULL" || $leaf_master eq "NULL"} { utl::error FLW 901 "sram trunk: buffer cell not found" }

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

set port [$block findBTerm $::env(SRAM_TRUNK_CLOCK)]
if {$port eq "NULL"} { utl::error FLW 902 "sram trunk: no port $::env(SRAM_TRUNK_CLOCK)" }
set port_net [$port getNet]
set parked [$block findNet sramclk_parked]
if {$parked eq "NULL"} { utl::error FLW 902 "sram trunk: the SRAM clock pins were not parked before the tree" }

set macros {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend keepouts [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getId] != [$parked getId]} {
      utl::error FLW 903 "sram trunk: [$inst getName]/[[$iterm getMTerm] getName] is not on the parked net"
    }
    lappend pins $iterm
  }
  if {[llength $pins]} { lappend macros [list $inst $pins] }
}

# The centre of an SRAM's clock pins, moved off the macro's nearest edge
# by 15 um into the channel that the pins face
proc trunk_pin_centre {inst pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set box [$inst getBBox]
  set offset [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set edges [list [list [expr {$x - [$box xMin]}] [expr {-$offset}] 0] [list [expr {[$box xMax] - $x}] $offset 0] \
                  [list [expr {$y - [$box yMin]}] 0 [expr {-$offset}]] [list [expr {[$box yMax] - $y}] 0 $offset]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance dx dy
  if {$dx < 0} { set x [expr {[$box xMin] + $dx}] } elseif {$dx > 0} { set x [expr {[$box xMax] + $dx}] }
  if {$dy < 0} { set y [expr {[$box yMin] + $dy}] } elseif {$dy > 0} { set y [expr {[$box yMax] + $dy}] }
  list $x $y
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Single linkage on the distance between the SRAMs' pin centres
set groups {}
foreach entry $macros {
  lassign $entry inst pins
  lassign [trunk_pin_centre $inst $pins] x y
  set joined {}
  set rest {}
  foreach group $groups {
    set near 0
    foreach member $group {
      lassign $member other ox oy
      if {abs($ox - $x) + abs($oy - $y) <= $reach} { set near 1 }
    }
    if {$near} { lappend joined {*}$group } else { lappend rest $group }
  }
  lappend joined [list $entry $x $y]
  set groups [concat $rest [list $joined]]
}

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

set count 0
proc trunk_buffer {name master x y} {
  upvar block block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  upvar block block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# An upright or level segment that comes within 5 um of a macro
proc trunk_blocked {x0 y0 x1 y1} {
  upvar keepouts keepouts
  set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xl [expr {min($x0, $x1)}]
  set xh [expr {max($x0, $x1)}]
  set yl [expr {min($y0, $y1)}]
  set yh [expr {max($y0, $y1)}]
  foreach box $keepouts {
    if {$xh > [$box xMin] - $margin && $xl < [$box xMax] + $margin &&
        $yh > [$box yMin] - $margin && $yl < [$box yMax] + $margin} { return 1 }
  }
  return 0
}

# The shortest path of four straight segments from the root to a group,
# turning at (root x, wy), (wx, wy) and (wx, group y), that stays clear of
# the macros, wx and wy on a 10 um grid over the core
proc trunk_path {x0 y0 x1 y1} {
  upvar keepouts keepouts core core dbu dbu
  set grid [expr {10 * $dbu}]
  set best {}
  set best_length 0
  for {set wy [$core yMin]} {$wy <= [$core yMax]} {incr wy $grid} {
    if {[trunk_blocked $x0 $y0 $x0 $wy]} continue
    for {set wx [$core xMin]} {$wx <= [$core xMax]} {incr wx $grid} {
      set length [expr {abs($wy - $y0) + abs($wx - $x0) + abs($y1 - $wy) + abs($x1 - $wx)}]
      if {[llength $best] && $length >= $best_length} continue
      if {[trunk_blocked $x0 $wy $wx $wy] || [trunk_blocked $wx $wy $wx $y1] || [trunk_blocked $wx $y1 $x1 $y1]} continue
      set best [list [list $x0 $y0] [list $x0 $wy] [list $wx $wy] [list $wx $y1] [list $x1 $y1]]
      set best_length $length
    }
  }
  return $best
}

# Points every step along a path of straight segments, the last at its end
proc trunk_points {corners step} {
  set points {}
  set length 0
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set parts [expr {max(1, int(ceil(double($length) / $step)))}]
  set spacing [expr {double($length) / $parts}]
  set distances {}
  for {set part 1} {$part <= $parts} {incr part} { lappend distances [expr {$part * $spacing}] }
  foreach left $distances {
    for {set i 1} {$i < [llength $corners]} {incr i} {
      lassign [lindex $corners [expr {$i - 1}]] x0 y0
      lassign [lindex $corners $i] x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $piece + 0.5 || $i == [llength $corners] - 1} {
        set fraction [expr {$piece > 0 ? min(1.0, $left / $piece) : 1.0}]
        lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
        break
      }
      set left [expr {$left - $piece}]
    }
  }
  return $points
}

# Root beside the port, inside the core
set port_box [$port getBBox]
set root_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu)}]
set root_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
set root [trunk_buffer sramclk_root $trunk_master $root_x $root_y]
[$root findITerm A] connect $port_net
set root_net [trunk_net sramclk_root_net]
[$root findITerm X] connect $root_net
utl::info FLW 904 [format "sram trunk: root at (%.1f, %.1f)" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

set group_index 0
foreach group $groups {
  set gx 0
  set gy 0
  foreach member $group {
    lassign $member entry x y
    incr gx $x
    incr gy $y
  }
  set gx [expr {$gx / [llength $group]}]
  set gy [expr {$gy / [llength $group]}]

  set corners [trunk_path $root_x $root_y $gx $gy]
  if {![llength $corners]} { utl::error FLW 905 "sram trunk: no clear path to group $group_index" }
  set chosen [trunk_points $corners $step]
  utl::info FLW 911 [format "sram trunk: group %d by %s" $group_index \
    [join [lmap point $corners { format "(%.0f, %.0f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] }] " "]]

  set net $root_net
  set hop 0
  foreach point $chosen {
    set name [expr {$hop == [llength $chosen] - 1 ? "sramclk_group_$group_index" : "sramclk_${group_index}_$hop"}]
    set inst [trunk_buffer $name $trunk_master {*}$point]
    [$inst findITerm A] connect $net
    set net [trunk_net ${name}_net]
    [$inst findITerm X] connect $net
    incr hop
  }
  set group_net $net

  foreach member $group {
    lassign $member entry x y
    lassign $entry macro pins
    set name sramclk_leaf_[string map {. _ / _ [ _ ] _} [$macro getName]]
    set leaf [trunk_buffer $name $leaf_master $x $y]
    [$leaf findITerm A] connect $group_net
    set leaf_net [trunk_net ${name}_net]
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    utl::info FLW 906 [format "sram trunk: %s in group %d, %d repeaters, leaf at (%.1f, %.1f)" [$macro getName] \
      $group_index [expr {[llength $chosen] - 1}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  incr group_index
}

if {[llength [$parked getITerms]]} { utl::error FLW 910 "sram trunk: pins left on the parked net" }
odb::dbNet_destroy $parked

detailed_placement
