# ---------------------------------------------------------------------------
# reset_tree.tcl    Buffer trees of the synchronized resets
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clusters and cells
# ---------------------------------------------------------------------------

# Recursive bisection along the longer side, into the fewest groups of at
# most $size, with counts as equal as they can be
proc reset_split { items size } {
  set count [llength $items]
  set groups [expr { ($count + $size - 1) / $size }]
  if { $groups <= 1 } { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  set cut [expr { round(double($count) * ($groups / 2) / $groups) }]
  return [concat [reset_split [lrange $sorted 0 [expr { $cut - 1 }]] $size] \
                 [reset_split [lrange $sorted $cut end] $size]]
}

# Cell by the half-perimeter of the loads it drives, in um
proc reset_cell { points dbu } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  foreach {limit cell} {60 sg13g2_buf_1 200 sg13g2_buf_2 450 sg13g2_buf_4 900 sg13g2_buf_8} {
    if { $span <= $limit } { return $cell }
  }
  return sg13g2_buf_16
}

proc reset_buffer { cell name x y loads } {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block "${name}_n"]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  foreach load $loads {
    if { [string match *dbITerm* $load] } {
      $load connect $net
    } else {
      [$load findITerm A] connect $net
    }
  }
  return $inst
}

# ---------------------------------------------------------------------------
# Tree of one reset
# ---------------------------------------------------------------------------

proc reset_tree { sync prefix } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set fanout 8

  # root: the synchronizer's second stage drives the test bypass
  # multiplexer, whose output is the domain's reset. Its Q also feeds a
  # scan input. Placement may put buffers on either branch, and they are
  # passed through.
  set seconds {}
  foreach inst [$block getInsts] {
    if { [string match "$sync.second*" [$inst getName]] } { lappend seconds $inst }
  }
  if { [llength $seconds] != 1 } {
    utl::error FLW 751 "reset tree: [llength $seconds] second stages of $sync, one expected"
  }
  set roots {}
  set front [list [[[lindex $seconds 0] findITerm Q] getNet]]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [[$inst getMaster] isSequential] } { continue }
        if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          set out [[$inst findITerm X] getNet]
          if { $out ne "NULL" } { lappend next $out }
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { lappend roots $out }
        }
      }
    }
    set front $next
  }
  if { [llength $roots] != 1 } {
    utl::error FLW 752 "reset tree: [llength $roots] multiplexer outputs behind $sync, one expected"
  }
  set root_driver [[lindex $roots 0] getInst]
  set root [[lindex $roots 0] getNet]

  # the multiplexer must be the bypass, selected by test_mode
  set select [$root_driver findITerm S]
  set net [expr { $select eq "NULL" ? "NULL" : [$select getNet] }]
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]] } {
        set driver [$iterm getInst]
      }
    }
    set net [expr { $driver eq "" ? "NULL" : [[$driver findITerm A] getNet] }]
  }
  if { $net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "test_mode" } {
    utl::error FLW 756 "reset tree: [$root_driver getName] behind $sync is not selected by test_mode"
  }

  # sinks: every buffer and inverter of the cone goes, so that each reset
  # pin can be taken straight from the root. Other loads are the clock-gate
  # enables, which are open in reset; they are kept with their polarity.
  set sinks {}
  set logic {0 {} 1 {}}
  set old_buffers {}
  set old_nets {}
  set front [list [list $root 0]]
  while { [llength $front] > 0 } {
    set next {}
    foreach item $front {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^sg13g2_dlygate} $master] } {
          utl::error FLW 753 "reset tree: [$inst getName] ($master) behind $sync"
        }
        if { [regexp {^sg13g2_(buf|inv)_} $master kind] } {
          lappend old_buffers $inst
          set out [[$inst findITerm [expr { [string match *inv* $master] ? "Y" : "X" }]] getNet]
          set flip [expr { [string match *inv* $master] ? !$inverted : $inverted }]
          if { $out ne "NULL" } { lappend next [list $out $flip]; lappend old_nets $out }
          continue
        }
        if { [[$iterm getMTerm] getName] eq "RESET_B" } {
          if { $inverted } {
            utl::error FLW 757 "reset tree: [$inst getName]/RESET_B behind $sync takes the reset inverted"
          }
          set box [$inst getBBox]
          lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
        } else {
          dict lappend logic $inverted $iterm
        }
      }
    }
    set front $next
  }
  # a tree of an earlier run is marked, and must be freed first
  foreach net [concat [list $root] $old_nets] { $net setDoNotTouch 0 }
  foreach inst $old_buffers { $inst setDoNotTouch 0 }
  foreach sink $sinks { [lindex $sink 2] disconnect }
  dict for {inverted iterms} $logic { foreach iterm $iterms { $iterm disconnect } }
  foreach inst $old_buffers { odb::dbInst_destroy $inst }
  foreach net $old_nets { odb::dbNet_destroy $net }
  utl::info FLW 754 "reset tree: [llength $sinks] sinks behind [$root getName], [llength $old_buffers] buffers removed"

  # levels count from the root, and every sink sits below the same number
  # of buffers. One buffer beside the multiplexer drives the top level.
  set depth 1
  for { set count [llength $sinks] } { $count > $fanout } { set count [expr { ($count + $fanout - 1) / $fanout }] } {
    incr depth
  }

  set cells {}
  set items $sinks
  for { set level $depth } { $level > 1 } { incr level -1 } {
    set index 0
    set next {}
    foreach cluster [reset_split $items $fanout] {
      set xs [lmap item $cluster { lindex $item 0 }]
      set ys [lmap item $cluster { lindex $item 1 }]
      set x [expr { ([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 }]
      set y [expr { ([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 }]
      set x [expr { min(max($x, [$core xMin]), [$core xMax] - 10 * $dbu) }]
      set y [expr { min(max($y, [$core yMin]), [$core yMax] - 4 * $dbu) }]
      set cell [reset_cell [concat $cluster [list [list $x $y]]] $dbu]
      set inst [reset_buffer $cell "${prefix}_L${level}_$index" $x $y [lmap item $cluster { lindex $item 2 }]]
      lappend next [list $x $y $inst]
      lappend cells $inst
      incr index
    }
    set items $next
  }

  lassign [$root_driver getLocation] x y
  set cell [reset_cell [concat $items [list [list $x $y]]] $dbu]
  set top [reset_buffer $cell "${prefix}_L1_0" $x $y [lmap item $items { lindex $item 2 }]]
  [$top findITerm A] connect $root
  lappend cells $top

  # Gate enables hang on a cell of their own beside the multiplexer, true or
  # inverted, which the placement repair may buffer like any other net
  dict for {inverted iterms} $logic {
    if { [llength $iterms] == 0 } { continue }
    set name [expr { $inverted ? "${prefix}_enable_inv" : "${prefix}_enable_buf" }]
    set cell [expr { $inverted ? "sg13g2_inv_2" : "sg13g2_buf_2" }]
    set net [odb::dbNet_create $block "${name}_n"]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm [expr { $inverted ? "Y" : "X" }]] connect $net
    [$inst findITerm A] connect $root
    foreach iterm $iterms { $iterm connect $net }
    utl::info FLW 759 "reset tree: [llength $iterms] enable pins behind $sync on $name"
  }

  # The repairs after placement, after the tree and on the routed layout
  # neither resize, remove nor rebuffer what is marked here
  set nets [list [$root getName]]
  foreach inst $cells { lappend nets [[[$inst findITerm X] getNet] getName] }
  set_dont_touch [get_cells [lmap inst $cells { $inst getName }]]
  set_dont_touch [get_nets $nets]

  set counts [dict create]
  foreach inst $cells { dict incr counts [[$inst getMaster] getName] }
  utl::info FLW 755 "reset tree: $sync, $depth levels, [llength $cells] buffers\
    ([join [lmap {cell count} $counts { format "%d %s" $count $cell }] {, }])"
}

# ---------------------------------------------------------------------------
# Both resets
# ---------------------------------------------------------------------------

reset_tree u_core_reset rst_core
reset_tree u_apb_reset  rst_apb

# new cells have no supply until the rules are applied again
global_connect
