# ---------------------------------------------------------------------------
# final_timing.tcl    Routed timing of one mode at one corner
# ---------------------------------------------------------------------------

# One corner a session, as at sign-off. With both loaded, a clock's latency
# mixes the corners.
foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set mode   $::env(MODE)
set corner $::env(CORNER)
set report [open $::env(REPORT_FILE) w]
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } { utl::error FLW 811 "$mode $corner: no $kind path" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set tns 0.0
  foreach end [find_timing_paths -path_delay $kind -group_path_count 100000 -slack_max 0] {
    set tns [expr { $tns + [get_property $end slack] }]
  }
  puts $report [format "%-6s %-18s %-4s %9.4f %10.4f %s" $mode $corner $kind $slack $tns \
    [get_full_name [get_property $path endpoint]]]
}

# Output ports
# An output delay counts from its reference register. This timer takes that
# register's clock as the capture clock, early for setup and late for hold
# with common-path credit, where the sign-off's timer adds its late arrival
# for setup and its early one for hold on the data side.
foreach kind {max min} {
  set paths [find_timing_paths -to [all_outputs] -path_delay $kind -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } { utl::error FLW 812 "$mode $corner: no $kind path to an output" }
  set path [lindex $paths 0]
  set reference [[$path target_clk_path] pin]
  puts $report [format "%-6s %-18s %-4s %9.4f %10s %s from %s early %.4f late %.4f credit %.4f" \
    $mode $corner $kind [get_property $path slack] port [get_full_name [get_property $path endpoint]] \
    [get_full_name $reference] [get_property $reference arrival_min_rise] \
    [get_property $reference arrival_max_rise] [expr { abs([$path crpr]) * 1e9 }]]
}
# Spare cells in use
foreach pin [get_pins -quiet spare_*/Y] {
  if { [llength [get_nets -quiet -of_objects $pin]] == 0 } { continue }
  foreach kind {max min} {
    set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } { continue }
    set path [lindex $paths 0]
    puts $report [format "%-6s %-18s %-4s %9.4f %10s %s to %s" $mode $corner $kind [get_property $path slack] spare \
      [get_full_name $pin] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_checks -path_delay max -digits 4 -format full_clock_expanded
report_checks -path_delay min -digits 4 -format full_clock_expanded
