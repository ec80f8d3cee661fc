# ---------------------------------------------------------------------------
# sram_branch.tcl    Capture gates against their SRAM's clock branch
# ---------------------------------------------------------------------------

# Reads the final layout and, for each clock gate whose registers capture
# the read data of one SRAM and of no other, finds the level above the
# SRAM's clock net at which the gate's clock path meets the SRAM's, the
# worst over the SRAM's clock pins (0: the gate hangs on the SRAM's own net
# or below it). It fails where a gate meets its SRAM more than MAX_LEVELS
# above, or not at all, or where the count of such gates is not
# EXPECT_GATES. The walk is written on the database alone, apart from the
# flow's balancing step.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

set block      [ord::get_db_block]
set max_levels $::env(MAX_LEVELS)
set expected   $::env(EXPECT_GATES)

proc is_repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
proc is_gate {inst} { regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName] }
proc is_memory {inst} { expr {[[$inst getMaster] getType] eq "BLOCK"} }
proc is_flop {inst} { expr {[[$inst getMaster] isSequential] && ![is_gate $inst] && ![is_memory $inst]} }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend iterms $iterm }
  }
  return $iterms
}

# Names of the nets on the clock path above a pin's net, that net first
proc nets_up {net} {
  set names {}
  while {$net ne "NULL"} {
    lappend names [$net getName]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} break
    set net [[lindex [input_iterms $driver] 0] getNet]
  }
  return $names
}

# Flops behind a gate, through the tree's buffers
proc gated_flops {gate} {
  set flops {}
  set front [list [output_net $gate]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          lappend next [output_net $inst]
        } elseif {[is_gate $inst]} {
          error "[$inst getName] sits behind [$gate getName]"
        } elseif {[is_flop $inst]} {
          lappend flops $inst
        }
      }
    }
    set front $next
  }
  return $flops
}

# The SRAMs that drive a flop's D through at most four cells of four inputs
# or fewer
proc sources_of {flop} {
  set found {}
  set iterm [$flop findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
  set front [list [$iterm getNet]]
  for {set step 0} {$step < 4 && [llength $front]} {incr step} {
    set next {}
    foreach net $front {
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      if {[is_memory $driver]} { lappend found [$driver getName]; continue }
      if {[is_flop $driver] || [is_gate $driver]} continue
      set inputs [input_iterms $driver]
      if {[llength $inputs] > 4} continue
      foreach input $inputs { lappend next [$input getNet] }
    }
    set front $next
  }
  lsort -unique $found
}

proc clock_iterms {macro} {
  set iterms {}
  foreach iterm [$macro getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend iterms $iterm }
  }
  return $iterms
}

# The worst level over the SRAM's clock pins, or -1
proc meet {macro gate} {
  set gate_nets [nets_up [[$gate findITerm CLK] getNet]]
  set worst 0
  set pins [clock_iterms $macro]
  if {![llength $pins]} { error "[$macro getName] has no connected clock pin" }
  foreach iterm $pins {
    set level -1
    set sram_nets [nets_up [$iterm getNet]]
    for {set up 0} {$up < [llength $sram_nets]} {incr up} {
      if {[lsearch -exact $gate_nets [lindex $sram_nets $up]] >= 0} { set level $up; break }
    }
    if {$level < 0} { return -1 }
    set worst [expr {max($worst, $level)}]
  }
  return $worst
}

# ---------------------------------------------------------------------------
# Capture gates
# ---------------------------------------------------------------------------

set captures {}
set gate_count 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  incr gate_count
  set macros {}
  foreach flop [gated_flops $inst] { lappend macros {*}[sources_of $flop] }
  set macros [lsort -unique $macros]
  if {[llength $macros] == 1} { lappend captures [list $inst [$block findInst [lindex $macros 0]]] }
}
if {$gate_count == 0} { error "no clock gate found in the layout" }

# ---------------------------------------------------------------------------
# Planted fault
# ---------------------------------------------------------------------------

# For the fault target: the SRAM's clock pins move, in memory only, onto
# the first leaf net of the tree, by name, that one of its capture gates
# meets more than MAX_LEVELS above
if {[info exists ::env(FAULT_SRAM)]} {
  set macro [$block findInst $::env(FAULT_SRAM)]
  if {$macro eq "NULL"} { error "fault: no instance $::env(FAULT_SRAM)" }
  set gates [lmap entry $captures { if {[lindex $entry 1] ne $macro} continue; lindex $entry 0 }]
  if {![llength $gates]} { error "fault: $::env(FAULT_SRAM) has no capture gate" }
  set target ""
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set sram_nets [nets_up $net]
    foreach gate $gates {
      set gate_nets [nets_up [[$gate findITerm CLK] getNet]]
      set level -1
      for {set up 0} {$up < [llength $sram_nets]} {incr up} {
        if {[lsearch -exact $gate_nets [lindex $sram_nets $up]] >= 0} { set level $up; break }
      }
      if {$level > $max_levels} { set target $net; break }
    }
    if {$target ne ""} break
  }
  if {$target eq ""} { error "fault: no leaf net far enough from the capture gates of $::env(FAULT_SRAM)" }
  foreach iterm [clock_iterms $macro] {
    $iterm disconnect
    $iterm connect $target
  }
  puts "fault: the clock pins of $::env(FAULT_SRAM) moved onto [$target getName]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
set failed 0
set within 0
set histogram {}
puts $report [format "%-48s %-38s %5s  %s" gate sram level verdict]
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $captures] {
  lassign $entry gate macro
  set level [meet $macro $gate]
  dict incr histogram $level
  if {$level < 0} {
    set verdict "FAIL shares no clock net"
    set failed 1
  } elseif {$level > $max_levels} {
    set verdict "FAIL $level > $max_levels levels"
    set failed 1
  } else {
    set verdict PASS
    incr within
  }
  puts $report [format "%-48s %-38s %5d  %s" [string map {\\ {}} [$gate getName]] [$macro getName] $level $verdict]
}
set count [llength $captures]
if {$count != $expected} {
  puts $report "FAIL $count capture gates found, $expected expected"
  set failed 1
}
set levels [join [lmap level [lsort -integer [dict keys $histogram]] { format "%d at level %d" [dict get $histogram $level] $level }] ", "]
puts $report "$within of $count capture gates meet their SRAM within $max_levels levels ($levels); $gate_count clock gates"
puts $report [expr {$failed ? "sram-branch: FAIL" : "sram-branch: PASS"}]
close $report
if {$failed} { exit 1 }
