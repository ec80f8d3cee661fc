# ---------------------------------------------------------------------------
# reset_tree.tcl    Depth, buffers and release timing of the resets
# ---------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

set block      [ord::get_db_block]
set corner     $::env(CORNER)
set max_levels $::env(MAX_LEVELS)
set fault_chain [expr { [info exists ::env(FAULT_CHAIN)] ? $::env(FAULT_CHAIN) : 0 }]

# ---------------------------------------------------------------------------
# Root of each reset
# ---------------------------------------------------------------------------

# The synchronizer's second stage feeds the test bypass multiplexer, whose
# output is the domain's reset. Its Q also feeds a scan input, which is no
# root. Placement and hold repair may put buffers or delay cells on either
# branch, as the 125 MHz grade's placement does, and they are passed through.
proc reset_root { sync } {
  set seconds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "$sync.second*" [$inst getName]] } { lappend seconds $inst }
  }
  if { [llength $seconds] != 1 } {
    error "$sync: [llength $seconds] second stages found, one expected"
  }
  set q [[lindex $seconds 0] findITerm Q]
  if { $q eq "NULL" || [$q getNet] eq "NULL" } { error "$sync: second stage has no Q net" }
  set roots {}
  set front [list [$q getNet]]
  while { [llength $front] > 0 } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { ![$iterm isInputSignal] || [$master isSequential] } { continue }
        if { [regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
          set out [output_of $inst]
          if { $out ne "NULL" } { lappend next $out }
        } elseif { [[$iterm getMTerm] getName] ne "S" && [$inst findITerm S] ne "NULL" } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { lappend roots [$out getNet] }
          }
        }
      }
    }
    set front $next
  }
  if { [llength $roots] != 1 } { error "$sync: [llength $roots] multiplexer outputs found, one expected" }
  return [lindex $roots 0]
}

proc is_repeater { inst } {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return NULL
}

# ---------------------------------------------------------------------------
# Planted fault
# ---------------------------------------------------------------------------

# For the fault target: a chain of buffers ahead of the first reset pin of
# the core domain, built in memory only
if { $fault_chain > 0 } {
  set net [reset_root u_core_reset]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { set next $iterm; break }
    }
    if { $next eq "" } { error "fault: no load on [$net getName]" }
    if { ![is_repeater [$next getInst]] } { break }
    set net [output_of [$next getInst]]
  }
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  lassign [[$next getInst] getLocation] x y
  $next disconnect
  for { set index 0 } { $index < $fault_chain } { incr index } {
    set buffer [odb::dbInst_create $block $master "fault_chain_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "fault_chain_net_$index"]
    [$buffer findITerm X] connect $net
  }
  $next connect $net
  puts "fault: $fault_chain buffers ahead of [[$next getInst] getName]/[[$next getMTerm] getName]"
}

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

# Pins other than RESET_B are clock-gate enables, which are open in reset.
# They are counted apart and take no part in levels or release timing.
proc walk_tree { root } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers 0
  set inverters 0
  set area 0.0
  set widest 0
  set sinks {}
  set logic 0
  set front [list $root 0 0]
  while { [llength $front] > 0 } {
    set next {}
    foreach {net level inverted} $front {
      set loads 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        incr loads
        set inst [$iterm getInst]
        if { [is_repeater $inst] } {
          set master [$inst getMaster]
          set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
          set polarity $inverted
          if { [string match sg13g2_inv* [[$inst getMaster] getName]] } {
            incr inverters
            set polarity [expr { !$inverted }]
          } else {
            incr buffers
          }
          set out [output_of $inst]
          if { $out ne "NULL" } { lappend next $out [expr { $level + 1 }] $polarity }
        } elseif { [[$iterm getMTerm] getName] eq "RESET_B" } {
          lappend sinks [list "[$inst getName]/RESET_B" $level $inverted]
        } else {
          incr logic
        }
      }
      set widest [expr { max($widest, $loads) }]
    }
    set front $next
  }
  return [list $buffers $inverters $area $widest $sinks $logic]
}

set resets {}
foreach sync $::env(RESETS) {
  set root [reset_root $sync]
  lassign [walk_tree $root] buffers inverters area widest sinks logic
  if { [llength $sinks] == 0 } { error "$sync: the reset reaches no pin" }
  set levels [lmap sink $sinks { lindex $sink 1 }]
  set pins [lmap sink $sinks { lindex $sink 0 }]
  set inverted [llength [lsearch -all -exact -index 2 $sinks 1]]
  dict set resets $sync [dict create root [$root getName] buffers $buffers inverters $inverters area $area \
    widest $widest sinks [llength $sinks] logic $logic inverted $inverted pins $pins \
    low [tcl::mathfunc::min {*}$levels] high [tcl::mathfunc::max {*}$levels]]
}

# ---------------------------------------------------------------------------
# Release timing
# ---------------------------------------------------------------------------

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# The release is the rising edge at each reset pin. A pin of another kind
# is not timed, and fails the check.
proc release_timing { pins } {
  set arrivals {}
  set recovery 1e30
  set removal 1e30
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 || ![string match */RESET_B $name] } { continue }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } { error "$name: no arrival of the release" }
    lappend arrivals $arrival
    set recovery [expr { min($recovery, [get_property $pin slack_max_rise]) }]
    set removal  [expr { min($removal,  [get_property $pin slack_min_rise]) }]
  }
  if { [llength $arrivals] == 0 || $recovery > 1e29 || $removal > 1e29 } {
    error "no recovery or removal check found on the reset pins"
  }
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $recovery $removal]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
set failed 0
puts $report [format "%-12s %-5s %6s %7s %8s %9s %8s %6s %6s %9s %9s %9s %9s %9s  %s" \
  reset corner sinks enables buffers inverters area_um2 levels fanout first_ns last_ns spread_ns recovery removal verdict]
dict for {sync figures} $resets {
  dict with figures {
    lassign [release_timing $pins] timed first last recovery removal
    set verdict PASS
    if { $high > $max_levels } { set verdict "FAIL levels $high > $max_levels"; set failed 1 }
    if { $inverted > 0 } { set verdict "FAIL $inverted pins inverted"; set failed 1 }
    if { $timed < $sinks } { set verdict "FAIL [expr { $sinks - $timed }] pins not reset pins"; set failed 1 }
    if { min($recovery, $removal) < 0 } { set verdict "FAIL negative slack"; set failed 1 }
    puts $report [format "%-12s %-5s %6d %7d %8d %9d %8.0f %3d-%-2d %6d %9.3f %9.3f %9.3f %9.3f %9.3f  %s" \
      $sync $corner $sinks $logic $buffers $inverters $area $low $high $widest $first $last [expr { $last - $first }] \
      $recovery $removal $verdict]
  }
}
close $report

set stream [open $::env(REPORT_FILE)]
puts -nonewline [read $stream]
close $stream
if { $failed } { exit 1 }
