# ---------------------------------------------------------------------------
# power_idle.tcl    Power of the final layout from simulated activity
# ---------------------------------------------------------------------------

foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)

set out $::env(POWER_OUT)

# ---------------------------------------------------------------------------
# Clock network from the file
# ---------------------------------------------------------------------------

# The engine takes a pin in a clock network at its clock's rate whatever the
# file says, so a branch stopped by a clock gate would count as running.
# Each such pin takes the toggles that the file counted for it.
set stream [open $::env(PIN_TOGGLES)]
if {[gets $stream span] < 0 || ![string is double -strict $span] || $span <= 0} {
  error "$::env(PIN_TOGGLES) does not begin with the window's length"
}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name count
  set toggles($name) $count
}
close $stream

# Pins are collected first and set afterwards, a density at a time, since
# every setting makes the engine propagate activities again
set clock_pins 0
set set_pins 0
set by_density {}
foreach pin [get_pins -hierarchical *] {
  if {[lindex [get_property $pin activity] 2] ne "clock"} { continue }
  incr clock_pins
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![info exists toggles($name)]} { continue }
  dict lappend by_density [expr {$toggles($name) / $span}] $pin
  incr set_pins
}
dict for {density pins} $by_density {
  set_power_activity -pins $pins -density $density -duty 0.5
}
puts "Clock-network pins $clock_pins, $set_pins set from the file"

# ---------------------------------------------------------------------------
# Activity origins
# ---------------------------------------------------------------------------

# The engine takes clock pins at the SDC's rate and never reaches the cones
# behind SRAM outputs, so every pin not taken from the file is listed with
# its origin for the summary to judge.
set pins 0
set file [open $out/origins.txt w]
foreach pin [get_pins -hierarchical *] {
  set direction [get_property $pin direction]
  if { $direction eq "internal" } { continue }
  incr pins
  set origin [lindex [get_property $pin activity] 2]
  if { $origin ne "vcd" } {
    puts $file [format "%s %s %s" $origin $direction [get_full_name $pin]]
  }
}
puts $file "pins $pins"
close $file

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_power -digits 6 > $out/power.rpt
report_power -digits 6 -instances [get_cells *] > $out/instances.rpt
