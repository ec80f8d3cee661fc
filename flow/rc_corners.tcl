# ---------------------------------------------------------------------------
# rc_corners.tcl    Corner parasitics and cut resistances for estimates
# ---------------------------------------------------------------------------

# Sign-off extracts with the technology LEF's cut resistances, of which the
# platform's RC script gives a tenth, and reads the slow corner with 12% more
# and the fast corner with 12% less capacitance than nominal. Estimates before
# routing take the same values, so that repairs see timing as sign-off will.
set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# Nominal values as the platform's RC script left them
set corners [lmap handle [sta::corners] { $handle name }]
sta::redirect_string_begin
report_layer_rc -corner [lindex $corners 0]
set nominal [sta::redirect_string_end]

foreach corner $corners {
  set scale $::env(CAP_SCALE_$corner)
  foreach line [split $nominal "\n"] {
    if { [regexp {^\s*(Metal\d|TopMetal\d)\s*\|\s*(\S+)\s*\|\s*(\S+)} $line -> layer ohms farads] } {
      set_layer_rc -layer $layer -corner $corner -resistance $ohms -capacitance [expr { $farads * $scale }]
    }
  }
  set handle [sta::find_corner $corner]
  set_wire_rc -signal -corner $corner \
    -resistance  [expr { [est::wire_signal_resistance $handle] * 1e-9 }] \
    -capacitance [expr { [est::wire_signal_capacitance $handle] * 1e6 * $scale }]
}
