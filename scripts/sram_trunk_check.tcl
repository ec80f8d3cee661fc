# ---------------------------------------------------------------------------
# sram_trunk_check.tcl    SRAM clock pins on their own trunk
# ---------------------------------------------------------------------------

# Every SRAM's clock pins share one net, driven by its own trunk leaf and
# loaded by nothing else. From each leaf up to the clock port every net is
# driven by a trunk cell and loads trunk cells only. Each SRAM leads the
# capture register of its worst read path by LEAD_MIN ns, a soft-bit SRAM
# by LEAD_MIN_SOFTBIT ns (mean arrivals at the slow corner).

foreach name {LIB_FILES LEF_FILES DEF_FILE SPEF_FILE MODE_SDC CLOCK_PORT LEAD_MIN LEAD_MIN_SOFTBIT REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set port  [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL"} { error "no port $::env(CLOCK_PORT)" }
set port_net [$port getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc is_trunk {inst} { string match sramclk_* [$inst getName] }

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
if {![llength $macros]} { error "no SRAM in $::env(DEF_FILE)" }

# A fault: one SRAM's memory-test clock pin onto a register's clock net
if {[info exists ::env(FAULT_SRAM)]} {
  set macro [$block findInst $::env(FAULT_SRAM)]
  if {$macro eq "NULL"} { error "fault: no instance $::env(FAULT_SRAM)" }
  set target NULL
  foreach inst [$block getInsts] {
    if {![string match *_DFF_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { set target [$clock getNet]; break }
  }
  if {$target eq "NULL"} { error "fault: no register clock net" }
  set pin [$macro findITerm A_BIST_CLK]
  $pin disconnect
  $pin connect $target
  puts "fault: [$macro getName]/A_BIST_CLK moved onto [$target getName]"
}

set report [open $::env(REPORT_FILE) w]
set failed 0
proc fail {text} {
  upvar report report failed failed
  puts $report "sram-trunk: FAIL $text"
  incr failed
}

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

set checked_nets [dict create]
foreach macro $macros {
  set name [$macro getName]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} { fail "$name/[[$iterm getMTerm] getName] is unconnected"; continue }
    lappend nets [[$iterm getNet] getName]
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 1} { fail "$name has its clock pins on [llength $nets] nets: [join $nets {, }]"; continue }
  set net [$block findNet [lindex $nets 0]]
  set leaf [driver_of $net]
  if {$leaf eq "NULL" || ![string match sramclk_leaf_* [$leaf getName]]} {
    fail "$name is clocked from [expr {$leaf eq {NULL} ? {no cell} : [$leaf getName]}], not a trunk leaf"
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $name} {
      fail "$name shares its leaf net [$net getName] with [[$iterm getInst] getName]"
    }
  }

  # Up to the port through trunk cells alone
  set hops 0
  set cell $leaf
  set reached 0
  while {$hops < 32} {
    set upper [input_net $cell]
    if {$upper eq "NULL"} { fail "[$cell getName] has no input net"; break }
    if {[$upper getId] == [$port_net getId]} { set reached 1; break }
    if {![dict exists $checked_nets [$upper getName]]} {
      dict set checked_nets [$upper getName] 1
      foreach iterm [$upper getITerms] {
        if {[$iterm isInputSignal] && ![is_trunk [$iterm getInst]]} {
          fail "trunk net [$upper getName] also clocks [[$iterm getInst] getName]"
        }
      }
    }
    set cell [driver_of $upper]
    if {$cell eq "NULL" || ![is_trunk $cell]} {
      fail "$name meets [expr {$cell eq {NULL} ? {an undriven net} : [$cell getName]}] on its way to the port"
      break
    }
    incr hops
  }
  if {$reached} { puts $report [format "sram-trunk: %-38s leaf %s, %d trunk cells to the port" $name [$leaf getName] [expr {$hops + 1}]] }
}

# ---------------------------------------------------------------------------
# Leads
# ---------------------------------------------------------------------------

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

proc mean_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
foreach macro $macros {
  set name [$macro getName]
  set cell [get_cells $name]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set read [lindex [find_timing_paths -from $outputs -path_delay max -group_path_count 1] 0]
  if {$read eq ""} { fail "$name launches no read path"; continue }
  if {![regexp {/([AB])_[A-Z_]*DOUT} [get_full_name [get_property $read startpoint]] -> port_letter]} {
    fail "cannot read the port of [get_full_name [get_property $read startpoint]]"
    continue
  }
  set capture [mean_arrival [[$read target_clk_path] pin]]
  set launch [mean_arrival [get_pins $name/${port_letter}_CLK]]
  set lead [expr {$capture - $launch}]
  set least [expr {[string match u_softbuf.* $name] ? $::env(LEAD_MIN_SOFTBIT) : $::env(LEAD_MIN)}]
  if {$lead < $least} {
    fail [format "%s leads its capture register by %.3f ns (at least %.3f)" $name $lead $least]
  } else {
    puts $report [format "sram-trunk: %-38s lead %.3f ns (at least %.3f)" $name $lead $least]
  }
}

puts $report [expr {$failed ? "sram-trunk: FAIL, $failed faults" : "sram-trunk: PASS, [llength $macros] SRAMs on their own trunk"}]
close $report
if {$failed} { exit 1 }
