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

# A grade's second round starts from the first round's filled layout, whose
# fill cells would leave no room for new cells. They are removed by name,
# since remove_fillers also takes the decaps, whose LEF class is the same.
if {[info exists ::env(ECO_SECOND_ROUND)]} {
  set fill_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr fill_count
    }
  }
  utl::info FLW 802 "eco: $fill_count fill cells removed for the second round"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The spread of the register clock arrivals is narrowed first, on the
# extracted wires, so that the repairs below see the final tree
source $::env(AMBD_FLOW)/clock_skew_eco.tcl

# Cells that the repairs before routing sized up on paths with slack to spare
# are sized down again, now that the wires are extracted. The estimates at
# global route read the deep sort paths of the best-4 unit up to 0.9 ns low,
# so only here can spare slack be told from false misses. The nets of the
# resized cells are routed again below, which cost a sort path 0.17 ns with a
# margin of 0.6 ns, and a best-4 path of the gated layout 0.15 ns with a
# margin of 0.8 ns, so the margin is 1.0 ns.
# A grade's fix round (ECO_FIX_ROUND) leaves the sizes as they are
if {![info exists ::env(ECO_FIX_ROUND)]} {
  repair_timing -recover_power 100 -setup_margin 1.0 -match_cell_footprint -verbose
}

# A grade whose extracted wires leave a slew or a load over its Liberty
# limit repairs it here, keeping ECO_DESIGN_MARGIN percent of each limit in
# hand for the routing of the changed nets. Releases 2.0 and 2.1 leave it
# unset.
if {[info exists ::env(ECO_DESIGN_MARGIN)] && $::env(ECO_DESIGN_MARGIN) ne ""} {
  repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 \
  -max_buffer_percent 5 -verbose

detailed_placement
check_placement

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]] } {
    lappend added $inst
  }
}

# ---------------------------------------------------------------------------
# Wires to lay again
# ---------------------------------------------------------------------------

# Wires already laid over a new, moved or resized cell leave its pins no
# access, so its own nets and those that cross it on Metal1 or Metal2 are
# routed again. The cells are looked up in bins of 10 um.
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr { $dbu / 2 }]
set bin   [expr { 10 * $dbu }]
set touched [dict create]
set boxes [dict create]
foreach inst $added {
  dict set touched $inst 1
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] - $halo }]
  set x2 [expr { [$box xMax] + $halo }]
  set box [list $x1 [$box yMin] $x2 [$box yMax]]
  for { set column [expr { $x1 / $bin }] } { $column <= $x2 / $bin } { incr column } {
    for { set row [expr { [lindex $box 1] / $bin }] } { $row <= [lindex $box 3] / $bin } { incr row } {
      dict lappend boxes "$column,$row" $box
    }
  }
}

proc shape_hits { shape } {
  upvar boxes boxes bin bin
  for { set column [expr { [$shape xMin] / $bin }] } { $column <= [$shape xMax] / $bin } { incr column } {
    for { set row [expr { [$shape yMin] / $bin }] } { $row <= [$shape yMax] / $bin } { incr row } {
      if { ![dict exists $boxes "$column,$row"] } { continue }
      foreach box [dict get $boxes "$column,$row"] {
        lassign $box x1 y1 x2 y2
        if { [$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2 } {
          return 1
        }
      }
    }
  }
  return 0
}

set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } { continue }
  set hit 0
  foreach iterm [$net getITerms] {
    if { [dict exists $touched [$iterm getInst]] } { set hit 1; break }
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while { !$hit && [$shapes next $shape] } {
    if { [$shape isVia] } { continue }
    set layer [[$shape getTechLayer] getName]
    if { $layer ne "Metal1" && $layer ne "Metal2" } { continue }
    set hit [shape_hits $shape]
  }
  if { $hit } {
    odb::dbWire_destroy $wire
    incr crossing
  }
}
utl::info FLW 801 "eco: [llength $added] cells added, moved or resized, $crossing nets routed again"

write_db $::env(ODB_OUT)
