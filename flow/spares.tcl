# ---------------------------------------------------------------------------
# spares.tcl    Spare-cell bank on a grid over the rows
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# About 40 groups, 1% of the logic cells with a flop in every second group
set group_target 40
set group_width  [expr { 24 * $dbu }]
set group_margin [expr { 6 * $dbu }]

# Cells of a group and the tie net of each input
set group_cells {
  nand2_0 sg13g2_nand2_1  {A hi B hi}
  nand2_1 sg13g2_nand2_1  {A hi B hi}
  nor2_0  sg13g2_nor2_1   {A lo B lo}
  nor2_1  sg13g2_nor2_1   {A lo B lo}
  inv_0   sg13g2_inv_1    {A lo}
  a21oi_0 sg13g2_a21oi_1  {A1 lo A2 lo B1 lo}
  mux2_0  sg13g2_mux2_1   {A0 hi A1 hi S hi}
}

# The flop is clocked by clk_core and never held in reset, with its data
# and scan pins low. It stays off the scan chains.
set flop_cell {flop_0 sg13g2_sdfrbpq_1 {D flop SCD flop SCE flop RESET_B hi}}

# ---------------------------------------------------------------------------
# Standard-cell region
# ---------------------------------------------------------------------------

# A group box is free if row segments cover it in two rows and it keeps
# the margin to every macro and every blockage, halos and channels too
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend keepouts [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend keepouts [$blockage getBBox] }

# Row segments by the foot of their row
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr { [$box yMax] - [$box yMin] }]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_origin [tcl::mathfunc::min {*}[dict keys $rows]]

proc spare_row_covers { rows x1 x2 y } {
  if { ![dict exists $rows $y] } { return 0 }
  foreach segment [dict get $rows $y] {
    lassign $segment xmin xmax
    if { $xmin <= $x1 && $x2 <= $xmax } { return 1 }
  }
  return 0
}

proc spare_free { rows keepouts x y width height margin } {
  foreach box $keepouts {
    if { $x + $width + $margin > [$box xMin] && $x - $margin < [$box xMax]
         && $y + $height + $margin > [$box yMin] && $y - $margin < [$box yMax] } { return 0 }
  }
  foreach dy [list 0 [expr { $height / 2 }]] {
    if { ![spare_row_covers $rows [expr { $x - $margin }] [expr { $x + $width + $margin }] [expr { $y + $dy }]] } {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# The pitch is the one whose free grid points come nearest the target. Each
# point's foot is snapped to a row.
proc spare_points { rows row_origin row_height keepouts core pitch width height margin } {
  set points {}
  set row 0
  for { set line [expr { [$core yMin] + $pitch / 2 }] } { $line + $height < [$core yMax] } { incr line $pitch } {
    set y [expr { $row_origin + ($line - $row_origin) / $row_height * $row_height }]
    set column 0
    for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x + $width < [$core xMax] } { incr x $pitch } {
      if { [spare_free $rows $keepouts $x $y $width $height $margin] } { lappend points [list $row $column $x $y] }
      incr column
    }
    incr row
  }
  return $points
}

set best ""
for { set pitch [expr { 120 * $dbu }] } { $pitch <= 400 * $dbu } { incr pitch [expr { 4 * $dbu }] } {
  set points [spare_points $rows $row_origin $row_height $keepouts $core $pitch $group_width [expr { 2 * $row_height }] $group_margin]
  set miss [expr { abs([llength $points] - $group_target) }]
  if { $best eq "" || $miss < [lindex $best 0] } { set best [list $miss $pitch $points] }
}
lassign $best miss pitch points
if { [llength $points] == 0 } { utl::error FLW 761 "spares: no free grid point in the rows" }

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set clock [[$block findBTerm clk_core] getNet]
set combinational {}
set flops {}
set ties {}
set tie_nets {}
set area 0

proc spare_cell { block db name cell x y } {
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  if { $inst eq "NULL" } { utl::error FLW 762 "spares: cannot make $name ($cell)" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

foreach point $points {
  lassign $point row column x y
  set prefix "spare_${row}_${column}"
  set cells $group_cells
  if { ($row + $column) % 2 == 0 } { lappend cells {*}$flop_cell }

  # two rows from the grid point, cells side by side; legalizing follows
  set nets [dict create]
  foreach {kind cell} {hi sg13g2_tiehi lo sg13g2_tielo flop sg13g2_tielo} {
    dict set nets $kind [list $cell NULL]
  }
  set cursor $x
  set lane 0
  foreach {type cell pins} $cells {
    set inst [spare_cell $block $db "${prefix}_$type" $cell $cursor [expr { $y + $lane * $row_height }]]
    set cursor [expr { $cursor + [[$inst getMaster] getWidth] }]
    if { $cursor > $x + $group_width / 2 && $lane == 0 } {
      set cursor $x
      set lane 1
    }
    foreach {pin kind} $pins {
      lassign [dict get $nets $kind] tie net
      if { $net eq "NULL" } {
        set tie_inst [spare_cell $block $db "${prefix}_tie_$kind" $tie $cursor [expr { $y + $lane * $row_height }]]
        set cursor [expr { $cursor + [[$tie_inst getMaster] getWidth] }]
        set net [odb::dbNet_create $block "${prefix}_$kind"]
        foreach iterm [$tie_inst getITerms] {
          if { [$iterm isOutputSignal] } { $iterm connect $net }
        }
        dict set nets $kind [list $tie $net]
        lappend ties $tie_inst
        lappend tie_nets [$net getName]
      }
      [$inst findITerm $pin] connect $net
    }
    if { [$inst findITerm CLK] ne "NULL" } {
      [$inst findITerm CLK] connect $clock
      lappend flops $inst
    } else {
      lappend combinational $inst
    }
  }
}

# ---------------------------------------------------------------------------
# Kept from repair
# ---------------------------------------------------------------------------

# Gates and tie cells are kept from every repair. The flops are not: the
# tree builder must connect their clock pins, which a kept cell refuses.
set_dont_touch [get_cells [lmap inst [concat $combinational $ties] { $inst getName }]]
set_dont_touch [get_nets $tie_nets]
global_connect

foreach inst [concat $combinational $flops $ties] {
  set master [$inst getMaster]
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set counts [dict create]
foreach inst [concat $combinational $flops] { dict incr counts [[$inst getMaster] getName] }
utl::info FLW 763 [format "spares: %d groups at a %.0f um pitch, %d cells and %d tie cells, %.0f um2" \
  [llength $points] [expr { $pitch / double($dbu) }] [expr { [llength $combinational] + [llength $flops] }] \
  [llength $ties] $area]
utl::info FLW 764 "spares: [join [lmap {cell count} $counts { format "%d %s" $count $cell }] {, }]"
