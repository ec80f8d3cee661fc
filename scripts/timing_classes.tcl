# ---------------------------------------------------------------------------
# timing_classes.tcl    Worst setup path of each path class, SRAM launch
# ---------------------------------------------------------------------------

# A routed layout is read as DEF with its extracted parasitics. A stage's
# database before routing (ODB_FILE) is timed on placement estimates, or on
# its global routes where GUIDE_FILE names them, with the flow's wire values
# for the slow corner.
set estimated [expr {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""}]
set needed [expr {$estimated ? {LIB_FILES ODB_FILE RC_TCL MODE_SDC REPORT_FILE}
                             : {LIB_FILES LEF_FILES DEF_FILE SPEF_FILE MODE_SDC REPORT_FILE}}]
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}

if {$estimated} {
  define_corners slow
  foreach lib $::env(LIB_FILES) { read_liberty $lib }
  read_db $::env(ODB_FILE)
  foreach script $::env(RC_TCL) { source $script }
} else {
  foreach lib $::env(LIB_FILES) { read_liberty $lib }
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF_FILE)
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

if {$estimated} {
  if {[info exists ::env(GUIDE_FILE)] && $::env(GUIDE_FILE) ne ""} {
    read_guides $::env(GUIDE_FILE)
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set report [open $::env(REPORT_FILE).tmp w]

# ---------------------------------------------------------------------------
# Path classes
# ---------------------------------------------------------------------------

# Class of a path by its end points, in the names of the specification's
# budget table
proc path_class {from to} {
  if {[regexp {^(\S+)\.u_macro/[AB]_(BIST_)?DOUT} $from -> memory]} { return "read:$memory" }
  if {[regexp {^(\S+)\.u_macro/} $to -> memory]} { return "input:$memory" }
  if {[string match u_decoder.u_best4.* $to]} { return "best4" }
  if {[string match u_decoder.u_acs.* $to]} { return "acs" }
  if {[string match sb_* $from] || [string match sb_* $to]} { return "port:sb" }
  if {[string match res_* $from] || [string match res_* $to]} { return "port:res" }
  if {[string match apb_* $from] || [string match apb_* $to]} { return "port:apb" }
  if {[string match u_ingest.* $to]} { return "ingest" }
  return "other:[lindex [split $to .] 0]"
}

set worst {}
set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                -sort_by_slack -slack_max 1.0] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set class [path_class $from $to]
  dict incr count $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $path slack] $from $to]
  }
}
if {[dict size $worst] == 0} { error "no setup path under 1.0 ns of slack" }

puts $report "class\tslack_ns\tpaths_under_1ns\tstart\tend"
dict for {class entry} $worst {
  lassign $entry slack from to
  puts $report [format "%s\t%.3f\t%d\t%s\t%s" $class $slack [dict get $count $class] $from $to]
}

# ---------------------------------------------------------------------------
# SRAM launch
# ---------------------------------------------------------------------------

# Early launch: the capture register's clock arrival less the SRAM's on the
# worst read path, each the mean of its early and late arrival, as the
# tree's balancing steps count them
proc mean_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

puts $report ""
puts $report "sram\tread_ns\tlaunch_ns\tcapture_ns\tearly_ns\ttest_clock_apart_ns\tcommon_path_credit_ns\tinput_ns\tinput_end"
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory]} continue
  set outputs {}
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[string match *_CLK [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "output"} { lappend outputs $pin } else { lappend inputs $pin }
  }
  # A path object lasts only until the next search, so each is read at once
  set read [lindex [find_timing_paths -from $outputs -path_delay max -group_path_count 1] 0]
  if {$read eq ""} { error "[get_full_name $cell] launches no read path" }
  set start [get_full_name [get_property $read startpoint]]
  if {![regexp {/([AB])_[A-Z_]*DOUT} $start -> port]} { error "cannot read the port of $start" }
  set read_slack [get_property $read slack]
  set capture [mean_arrival [[$read target_clk_path] pin]]
  set clock_pin [get_pins -of_objects $cell -filter "name == ${port}_CLK"]
  if {[llength $clock_pin] != 1} { error "[get_full_name $cell] has no single ${port}_CLK pin" }
  set launch [mean_arrival $clock_pin]

  # The memory-test clock pin launches the read data in the test mode,
  # where the Liberty view times it from the functional pin
  set apart 0.0
  foreach test_pin [get_pins -of_objects $cell -filter "name =~ *_BIST_CLK"] {
    regexp {([AB])_BIST_CLK$} [get_full_name $test_pin] -> test_port
    set own_pin [get_pins -of_objects $cell -filter "name == ${test_port}_CLK"]
    set apart [expr {max($apart, abs([mean_arrival $test_pin] - [mean_arrival $own_pin]))}]
  }

  # Common-path credit on the worst read path, from its report
  set ::read_from $outputs
  with_output_to_variable text { report_checks -from $::read_from -path_delay max -group_path_count 1 -format full_clock -digits 3 }
  if {![string length $text]} { error "no read path report for [get_full_name $cell]" }
  # A report without the line gives no credit, which is written as "none"
  if {[regexp -line {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $text -> credit]} {
    set credit [format %.3f $credit]
  } else {
    set credit none
  }

  set input [lindex [find_timing_paths -to $inputs -path_delay max -group_path_count 1] 0]
  if {$input eq ""} { error "[get_full_name $cell] has no input path" }
  puts $report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%.3f\t%s" [get_full_name $cell] $read_slack \
    $launch $capture [expr {$capture - $launch}] $apart $credit [get_property $input slack] \
    [get_full_name [get_property $input endpoint]]]
}

# ---------------------------------------------------------------------------
# Register clock spread
# ---------------------------------------------------------------------------

# Latest less earliest mean arrival at the clock pins of each clock's
# registers, SRAMs and clock gates left out
puts $report ""
puts $report "clock\tregisters\tearliest_ns\tlatest_ns\tspread_ns\tlatest_register"
foreach clock {clk_core clk_apb} {
  set low 1e9
  set high -1e9
  set count 0
  set latest ""
  foreach pin [all_registers -clock_pins -clock $clock] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_memory] || [get_property $instance is_clock_gate]} continue
    set value [mean_arrival $pin]
    incr count
    set low [expr {min($low, $value)}]
    if {$value > $high} {
      set high $value
      set latest [get_full_name $instance]
    }
  }
  if {$count == 0} { error "no register on $clock" }
  puts $report [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%s" $clock $count $low $high [expr {$high - $low}] $latest]
}

close $report
file rename -force $::env(REPORT_FILE).tmp $::env(REPORT_FILE)
