# ---------------------------------------------------------------------------
# eco_hold.tcl    Hold repair on the routed layout, extracted parasitics
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(AMBD_FLOW)/rc_corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# The routed wires as sign-off extracts them, with each corner's capacitance
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

puts "eco: before repair"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# ---------------------------------------------------------------------------
# Repair and placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 \
  -max_buffer_percent 5 -verbose

detailed_placement
check_placement

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation] } {
    lappend added $inst
  }
}

# ---------------------------------------------------------------------------
# Wires to lay again
# ---------------------------------------------------------------------------

# Wires already laid over a new or moved cell leave its pins no access, so
# its own nets and those that cross it on Metal1 or Metal2 are routed again.
set halo  [expr { [$block getDbUnitsPerMicron] / 2 }]
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [expr { [$box xMin] - $halo }] [$box yMin] [expr { [$box xMax] + $halo }] [$box yMax]]
}
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } { continue }
  set hit 0
  foreach iterm [$net getITerms] {
    if { [lsearch -exact $added [$iterm getInst]] >= 0 } { set hit 1; break }
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while { !$hit && [$shapes next $shape] } {
    if { [$shape isVia] } { continue }
    set layer [[$shape getTechLayer] getName]
    if { $layer ne "Metal1" && $layer ne "Metal2" } { continue }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if { [$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2 } {
        set hit 1
        break
      }
    }
  }
  if { $hit } {
    odb::dbWire_destroy $wire
    incr crossing
  }
}
utl::info FLW 801 "eco: [llength $added] cells added or moved, $crossing nets routed again"

write_db $::env(ODB_OUT)
