# ---------------------------------------------------------------------------
# metal_eco.tcl    Revision 2.1 memory-test fix in metal only
# ---------------------------------------------------------------------------

read_db $::env(ODB_IN)
source $::env(AMBD_FLOW)/fastroute.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set touched {}
set moved {}

proc eco_fail { message } {
  utl::error FLW 771 "metal eco: $message"
}

proc eco_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } { eco_fail "no net $name" }
  return $net
}

proc eco_iterm { inst_name pin } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } { eco_fail "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { eco_fail "no pin $inst_name/$pin" }
  return $iterm
}

# Every pin that changes must sit on the net that the base layout gives it,
# so the script stops on any other base
proc eco_expect { inst_name pin net_name cell } {
  set iterm [eco_iterm $inst_name $pin]
  set master [[$iterm getInst] getMaster]
  if { [$master getName] ne $cell } { eco_fail "$inst_name is [$master getName], not $cell" }
  set net [$iterm getNet]
  set found [expr { $net eq "NULL" ? "nothing" : [$net getName] }]
  if { $found ne $net_name } { eco_fail "$inst_name/$pin is on $found, not $net_name" }
  return $iterm
}

proc eco_move { iterm net } {
  global touched moved
  lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $old setDoNotTouch 0
    lappend touched $old
  }
  $iterm disconnect
  $iterm connect $net
  lappend touched $net
  utl::info FLW 772 "metal eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr { $old eq "NULL" ? "-" : [$old getName] }] -> [$net getName]"
}

# ---------------------------------------------------------------------------
# Base netlist
# ---------------------------------------------------------------------------

# _01789_ is mode & ~start, the collars' inverted clear, from the AND gate
# _21579_. _21583_ takes its copy net1237 into the sequencer's next state,
# and _39533_ takes the mode into the done AND tree.
set clear_and  [eco_expect _21579_ X _01789_ sg13g2_and2_1]
set sequencer  [eco_expect _21583_ A net1237 sg13g2_nand2_1]
set done_mode  [eco_expect _39533_ D net7054 sg13g2_nand4_1]
set clear_inv  [eco_expect _21581_ A _01789_ sg13g2_inv_1]
set element0   [eco_net _00597_]
set running    [eco_net {u_mbist.running}]
eco_expect _20387_ X _00597_ sg13g2_and2_1
eco_expect {u_mbist.running$_DFFE_PP0P_} Q {u_mbist.running} sg13g2_sdfrbpq_1

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# The group whose AOI and inverter lie nearest, by path length, to the pins
# that they join: the clear gate, the running and element-0 drivers and the
# loads of the collars' clear
proc eco_center { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

proc eco_distance { inst point } {
  set box [$inst getBBox]
  return [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $point 0])
               + abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $point 1]) }]
}

proc eco_pins { net output } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] == $output } { lappend pins $iterm }
  }
  return $pins
}

set points [list \
  [eco_center [list $clear_and]] \
  [eco_center [eco_pins $running 1]] \
  [eco_center [eco_pins $element0 1]] \
  [eco_center [eco_pins [eco_net _01789_] 0]]]

set best ""
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(\d+)_(\d+)_a21oi_0$} [$inst getName] -> row column] } { continue }
  set inverter [$block findInst "spare_${row}_${column}_inv_0"]
  if { $inverter eq "NULL" } { continue }
  set unused 1
  foreach spare [list $inst $inverter] {
    foreach iterm [$spare getITerms] {
      if { [$iterm isInputSignal] && ![string match "spare_${row}_${column}_*" [[$iterm getNet] getName]] } { set unused 0 }
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { set unused 0 }
    }
  }
  if { !$unused } { continue }
  set cost [eco_distance $inverter [lindex $points 0]]
  foreach point [lrange $points 1 end] { set cost [expr { $cost + [eco_distance $inst $point] }] }
  set cost [expr { $cost + [eco_distance $inst [eco_center [list [$inverter findITerm Y]]]] }]
  if { $best eq "" || $cost < [lindex $best 0] } { set best [list $cost $inst $inverter $row $column] }
}
if { $best eq "" } { eco_fail "no spare group with a free a21oi and inverter" }
lassign $best cost aoi inverter row column
utl::info FLW 773 [format "metal eco: spare group %s_%s, AOI %s and inverter %s, %.0f um of pin distance" \
  $row $column [$aoi getName] [$inverter getName] [expr { $cost / $dbu }]]

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------

global_route -start_incremental

# The AND gate keeps mode & ~start for the sequencer and the done AND tree.
# The spare AOI drives the collars' clear net in its place:
#   _01789_ = ~((running & element0) | ~(mode & ~start))
set start_clear   [odb::dbNet_create $block eco_start_clear_n]
set restart_clear [odb::dbNet_create $block eco_start_clear]
foreach spare [list $aoi $inverter] {
  $spare setDoNotTouch 0
}
eco_move $clear_and $start_clear
eco_move $sequencer $start_clear
eco_move $done_mode $start_clear
eco_move [$inverter findITerm A] $start_clear
eco_move [$inverter findITerm Y] $restart_clear
eco_move [$aoi findITerm B1] $restart_clear
eco_move [$aoi findITerm A1] $running
eco_move [$aoi findITerm A2] $element0
eco_move [$aoi findITerm Y] [eco_net _01789_]
foreach spare [list $aoi $inverter] {
  $spare setDoNotTouch 1
}

# The touched nets lose their wires and are routed again
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
utl::info FLW 774 "metal eco: [llength $touched] nets to route: [lsort [lmap net $touched { $net getName }]]"

# The changed nets and spares, for the layout picture and the record
set objects [open $::env(ECO_DIR)/metal_eco_objects.txt w]
foreach spare [list $aoi $inverter] { puts $objects "inst [$spare getName]" }
foreach net [lsort [lmap net $touched { $net getName }]] { puts $objects "net $net" }
foreach pin $moved { puts $objects "pin $pin" }
close $objects

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/metal_eco_drc.rpt -or_seed 1 -verbose 1

# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------

# The base's metal fill keeps 1 um to other metal, and the router does not
# see it, so fill within that distance of a new wire is removed.
set keepout [expr { round(1.0 * $dbu) }]
set boxes [dict create]
foreach net $touched {
  set wire [$net getWire]
  if { $wire eq "NULL" } { continue }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } { continue }
    dict lappend boxes [[$shape getTechLayer] getName] [list \
      [expr { [$shape xMin] - $keepout }] [expr { [$shape yMin] - $keepout }] \
      [expr { [$shape xMax] + $keepout }] [expr { [$shape yMax] + $keepout }]]
  }
}

set removed [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { ![dict exists $boxes $layer] } { continue }
  set rect [$fill getRect]
  foreach box [dict get $boxes $layer] {
    lassign $box x1 y1 x2 y2
    if { [$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2 } {
      dict incr removed $layer
      odb::dbFill_destroy $fill
      break
    }
  }
}
utl::info FLW 775 "metal eco: fill removed near the new wires: [expr { [dict size $removed] ? $removed : {none} }]"

# Antennas are left to the report: a repair diode would change the base layers
check_antennas -report_file $::env(ECO_DIR)/metal_eco_antennas.log
check_placement
write_db $::env(ODB_OUT)
