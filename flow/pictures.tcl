# ---------------------------------------------------------------------------
# pictures.tcl    Layout picture from a DEF
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and pins; the supply grid would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true

# The whole view fails to render offscreen, so the die is given as an area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
save_image -area $area -resolution 1.5 [file rootname $::env(DEF_FILE)].png

# ---------------------------------------------------------------------------
# Changed nets and cells of an ECO
# ---------------------------------------------------------------------------

if { [info exists ::env(ECO_OBJECTS)] } {
  set box {}
  set objects [open $::env(ECO_OBJECTS)]
  foreach line [split [read $objects] "\n"] {
    lassign $line kind name
    if { $kind eq "net" } {
      gui::highlight_net $name 0
    } elseif { $kind eq "pin" } {
      lappend box [[$block findInst [file dirname $name]] getBBox]
    } elseif { $kind eq "inst" } {
      gui::highlight_inst $name 1
      lappend box [[$block findInst $name] getBBox]
    }
  }
  close $objects
  save_image -area $area -resolution 1.5 [file rootname $::env(DEF_FILE)]_eco.png

  # Close-up of the spares and the cells whose pins moved
  set xs {}
  set ys {}
  foreach b $box { lappend xs [$b xMin] [$b xMax]; lappend ys [$b yMin] [$b yMax] }
  set margin [expr { 20 * $dbu }]
  set zoom [list [expr { ([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu) }] \
    [expr { ([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu) }] \
    [expr { ([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu) }] \
    [expr { ([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu) }]]
  save_image -area $zoom -resolution 0.15 [file rootname $::env(DEF_FILE)]_eco_zoom.png
}
exit
