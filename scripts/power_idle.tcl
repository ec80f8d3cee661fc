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
