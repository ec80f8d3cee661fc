# ---------------------------------------------------------------------------
# gate_balance.tcl    Clock gates joined to their branches after the tree
# ---------------------------------------------------------------------------

# Netlist walk
proc output_pins {instance} { get_pins -of_objects $instance -filter "direction == output" }
proc input_pins {instance} { get_pins -of_objects $instance -filter "direction == input" }
proc net_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} { return {} }
  get_pins -quiet -of_objects $net -filter "direction == input"
}
proc net_loads_of {net} { get_pins -quiet -of_objects $net -filter "direction == input" }
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} { return {} }
  get_pins -quiet -of_objects $net -filter "direction == output"
}
proc is_repeater {instance} {
  expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}
}
proc pin_named {instance name} {
  foreach pin [get_pins -of_objects $instance] {
    if {[string match */$name [get_full_name $pin]]} { return $pin }
  }
  error "[get_full_name $instance] has no pin $name"
}

# Register clock pins behind a gate, through the tree's buffers
proc gated_sinks {gate} {
  set sinks {}
  set frontier [list [pin_named $gate GCLK]]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      foreach load [net_loads $driver] {
        set instance [get_property $load instance]
        if {[is_repeater $instance]} {
          lappend next {*}[output_pins $instance]
        } elseif {[get_property $instance is_clock_gate]} {
          error "clock gate [get_full_name $instance] sits behind [get_full_name $gate]"
        } else {
          lappend sinks $load
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# The SRAM whose output a register captures, through at most four small
# cells (buffers, the enable multiplexer of a register that keeps one)
proc captured_macro {register} {
  set found {}
  set frontier [list [pin_named $register D]]
  for {set step 0} {$step < 4 && [llength $frontier]} {incr step} {
    set next {}
    foreach pin $frontier {
      set driver [net_driver $pin]
      if {[llength $driver] != 1} continue
      set instance [get_property $driver instance]
      if {$instance eq ""} continue
      if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        lappend found [get_full_name $instance]
        continue
      }
      set inputs [input_pins $instance]
      if {[get_property $instance is_sequential] || [llength $inputs] > 4} continue
      lappend next {*}$inputs
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} { return "" }
  get_cells [lindex $found 0]
}

# Arrivals at the first corner (slow) where the session has several
set ::arrival_scene {}
set scene_names [lmap handle [sta::corners] { $handle name }]
if {[llength $scene_names] > 1} { set ::arrival_scene [list -scene [lindex $scene_names 0]] }

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival {*}$::arrival_scene -digits 6 $pin }
    if {![regexp -line {^\(clk_\w+ \^\) r (\S+):(\S+) f} $text -> early late]} {
      error "cannot read the clock arrival at [get_full_name $pin] from: $text"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} { error "no clock pin to average" }
  expr {$total / $count}
}

set gates [lsort [lmap instance [get_cells -hierarchical *] {
  if {![get_property $instance is_clock_gate]} continue
  set instance
}]]
puts "gate_balance: [llength $gates] clock gates"

# ---------------------------------------------------------------------------
# Free registers
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set tolerance [expr {$::env(GATE_BALANCE_PS) / 1000.0}]

# Liberty's fanout limit, which binds clock nets too
set fanout_limit 8
set ::fanout_limit $fanout_limit

proc remove_dangling {net} {
  while {[llength [net_loads_of $net]] == 0} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set driver [get_property $drivers instance]
    if {![is_repeater $driver] || ![string match clk* [get_full_name $driver]]} break
    set upstream [get_nets -quiet -of_objects [lindex [input_pins $driver] 0]]
    puts "gate_balance: removes [get_full_name $driver], which drove nothing else"
    delete_instance $driver
    delete_net $net
    if {$upstream eq ""} break
    set net $upstream
  }
}

proc move_pin {pin net} {
  set old [get_nets -of_objects $pin]
  disconnect_pin $old $pin
  connect_pin $net $pin
}

# A gate or SRAM pin joins no net driven by a buffer weaker than buf_4. In a
# trial layout four gates on a buf_1 net of the trunk made the soft-bit port
# registers behind it 0.75 ns later than the mean (sign-off port skew).
proc strong_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { return 0 }
  set instance [get_property $driver instance]
  if {$instance eq ""} { return 0 }
  if {![regexp {_(\d+)$} [get_property $instance ref_name] -> strength]} { return 0 }
  expr {$strength >= 4}
}
set delay_cell $::env(GATE_DELAY_CELL)

# A resized cell may be fixed by the spread of the clock-tree cells, and
# is freed again so that legalizing can move it
proc resize_cell {instance cell} {
  replace_cell $instance $cell
  [[ord::get_db_block] findInst [get_full_name $instance]] setPlacementStatus PLACED
}

proc arrival {pin} {
  with_output_to_variable text { report_arrival {*}$::arrival_scene -digits 6 $pin }
  if {![regexp -line {^\(clk_\w+ \^\) r (\S+):(\S+) f} $text -> early late]} {
    error "cannot read the clock arrival at [get_full_name $pin] from: $text"
  }
  expr {($early + $late) / 2.0}
}

set behind {}
foreach gate $gates {
  foreach sink [gated_sinks $gate] { dict set behind [get_full_name $sink] 1 }
}
foreach clock {clk_core clk_apb} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_memory] || [get_property $instance is_clock_gate]} continue
    if {![dict exists $behind [get_full_name $pin]]} { lappend pins $pin }
  }
  set free($clock) [mean_arrival $pins]
}
puts [format "gate_balance: free registers at %.3f ns (clk_core), %.3f ns (clk_apb)" $free(clk_core) $free(clk_apb)]

# Clock pins of the registers that capture an SRAM's read data
proc capturing_clock_pins {macro} {
  set clock_pins {}
  set frontier [output_pins $macro]
  for {set step 0} {$step < 5 && [llength $frontier]} {incr step} {
    set next {}
    foreach driver $frontier {
      foreach load [net_loads $driver] {
        set instance [get_property $load instance]
        if {[get_property $instance is_memory] || [get_property $instance is_clock_gate]} continue
        if {[get_property $instance is_sequential]} {
          if {[string match */D [get_full_name $load]]} { lappend clock_pins [pin_named $instance CLK] }
          continue
        }
        if {[llength [input_pins $instance]] > 4} continue
        lappend next {*}[output_pins $instance]
      }
    }
    set frontier [lsort -unique $next]
  }
  lsort -unique $clock_pins
}

set memories [lmap cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory]} continue
  set cell
}]

# With an own SRAM trunk (sram_trunk.tcl) the SRAMs stay off the register
# tree, so the moves of gates and SRAMs before and after the balancing of
# gated branches are left out, and each SRAM's lead is set on the trunk at
# the end
set trunk [expr {[info exists ::env(SRAM_TRUNK_STEP)] && $::env(SRAM_TRUNK_STEP) ne ""}]

if {!$trunk} {

  # ---------------------------------------------------------------------------
  # Gates beside an SRAM
  # ---------------------------------------------------------------------------

  # A gate whose registers capture the read data of one SRAM, and of no other,
  # takes its clock from that SRAM's own branch, so that the read path keeps
  # a common clock path. On the SRAM's leaf net the gate and the buffers
  # behind it would make these registers later than the free ones by their
  # own delay, so the gate joins the ancestor of that leaf net whose arrival
  # leaves the registers nearest the free mean without being later, and climbs
  # on while the wire to it leaves them later by more than the tolerance, at
  # most GATE_CLIMB_LEVELS above the leaf. Higher up, the long wires from the
  # trunk to gates beside the SRAMs slowed the whole tree. The branch it left
  # is removed where nothing else hangs on it.
  set moved 0
  set capture_gates {}
  set off_branch {}
  foreach gate $gates {
    set sinks [gated_sinks $gate]
    set registers [lsort -unique [lmap sink $sinks { get_property $sink instance }]]
    set macros {}
    foreach register $registers {
      set macro [captured_macro $register]
      if {$macro ne ""} { lappend macros [get_full_name $macro] }
    }
    set macros [lsort -unique $macros]
    if {[llength $macros] != 1} continue

    set macro [get_cells [lindex $macros 0]]
    dict lappend capture_gates [get_full_name $macro] $gate
    set macro_pin [lindex [lmap pin [get_pins -of_objects $macro] {
      if {![string match */A_CLK [get_full_name $pin]] && ![string match */B_CLK [get_full_name $pin]]} continue
      set pin
    }] 0]
    set gate_clock [pin_named $gate CLK]
    set clock [expr {[string match *apb* [get_full_name $gate]] ? "clk_apb" : "clk_core"}]
    set subtree [expr {[mean_arrival $sinks] - [arrival $gate_clock]}]
    set target [expr {$free($clock) - $subtree}]

    # Ancestors of the SRAM's clock pin, leaf first
    set ancestors {}
    set driver [net_driver $macro_pin]
    while {[llength $driver] == 1} {
      set instance [get_property $driver instance]
      if {$instance eq "" || ![is_repeater $instance]} break
      lappend ancestors [list [get_nets -of_objects $driver] [arrival $driver]]
      set driver [net_driver [lindex [input_pins $instance] 0]]
    }
    if {![llength $ancestors]} { error "the clock pin of [get_full_name $macro] has no buffer ahead of it" }
    set level 0
    while {$level < [llength $ancestors] - 1 && [lindex $ancestors $level 1] > $target} { incr level }
    set level [expr {min($level, $::env(GATE_CLIMB_LEVELS))}]

    # The wire to a higher net comes on top, so the gate climbs on while its
    # registers stay later than the free ones by more than the tolerance
    # A net that already drives the fanout limit is passed over.
    set old_net [get_nets -of_objects $gate_clock]
    set start_net $old_net
    set chosen $old_net
    for {} {$level < min([llength $ancestors], $::env(GATE_CLIMB_LEVELS) + 1)} {incr level} {
      set candidate [lindex $ancestors $level 0]
      if {[get_full_name $candidate] eq [get_full_name $chosen]} continue
      if {[llength [net_loads_of $candidate]] >= $fanout_limit || ![strong_driver $candidate]} continue
      disconnect_pin $chosen $gate_clock
      connect_pin $candidate $gate_clock
      estimate_parasitics -placement
      set chosen $candidate
      if {[mean_arrival $sinks] - $free($clock) <= $tolerance} break
    }
    set apart [expr {[mean_arrival $sinks] - $free($clock)}]
    set old_net $start_net
    if {[get_full_name $old_net] eq [get_full_name $chosen]} {
      set on_branch [lsearch -exact [lmap entry $ancestors { get_full_name [lindex $entry 0] }] [get_full_name $old_net]]
      if {$on_branch >= 0} {
        puts [format "gate_balance: %s is already on the branch of %s, %d levels above its leaf" \
                [get_full_name $gate] [get_full_name $macro] $on_branch]
        continue
      }
      puts [format "gate_balance: %s stays off the branch of %s; the branch above its leaf, level, loads, driver, arrival against %.3f ns:" \
              [get_full_name $gate] [get_full_name $macro] $target]
      for {set up 0} {$up < [llength $ancestors]} {incr up} {
        set net [lindex $ancestors $up 0]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        puts [format "gate_balance:   %d %s %d %s %.3f" $up [get_full_name $net] [llength [net_loads_of $net]] \
                [get_property [get_property $driver instance] ref_name] [lindex $ancestors $up 1]]
      }
      dict lappend off_branch [get_full_name $macro] $gate
      continue
    }
    incr moved
    puts [format "gate_balance: %s joins %s, %d levels above the leaf of %s (subtree %.3f ns, %+.1f ps from the free registers)" \
            [get_full_name $gate] [get_full_name $chosen] $level [get_full_name $macro] $subtree [expr {$apart * 1000}]]

    # Dangling branch
    while {[llength [net_loads_of $old_net]] == 0} {
      set drivers [get_pins -quiet -of_objects $old_net -filter "direction == output"]
      if {[llength $drivers] != 1} break
      set driver [get_property $drivers instance]
      if {![is_repeater $driver] || ![string match clk* [get_full_name $driver]]} break
      set upstream [get_nets -quiet -of_objects [lindex [input_pins $driver] 0]]
      puts "gate_balance: removes [get_full_name $driver], which drove nothing else"
      delete_instance $driver
      delete_net $old_net
      if {$upstream eq ""} break
      set old_net $upstream
    }
  }
  puts "gate_balance: $moved gates moved onto their SRAMs' branches"

  # ---------------------------------------------------------------------------
  # SRAMs beside their gates
  # ---------------------------------------------------------------------------

  # Nets of the clock path above a pin, nearest first, through the tree's
  # buffers
  proc clock_nets_up {pin} {
    set nets {}
    set driver [net_driver $pin]
    while {[llength $driver] == 1} {
      set instance [get_property $driver instance]
      if {$instance eq "" || ![is_repeater $instance]} break
      lappend nets [get_full_name [get_nets -of_objects $driver]]
      set driver [net_driver [lindex [input_pins $instance] 0]]
    }
    return $nets
  }

  # The level above the SRAM's clock net at which a gate's clock path meets
  # the SRAM's (0: the gate hangs on the SRAM's own net or below it), or -1
  proc meet_level {sram_nets gate} {
    set gate_nets [clock_nets_up [pin_named $gate CLK]]
    for {set up 0} {$up < [llength $sram_nets]} {incr up} {
      if {[lsearch -exact $gate_nets [lindex $sram_nets $up]] >= 0} { return $up }
    }
    return -1
  }

  # The level at which a gate meets an SRAM's clock, the worst over the
  # SRAM's clock pins, or -1 where one of them shares no net with it
  proc sram_meet {macro gate} {
    set meet 0
    foreach pin [get_pins -of_objects $macro] {
      if {![string match *_CLK [get_full_name $pin]]} continue
      set level [meet_level [clock_nets_up $pin] $gate]
      if {$level < 0} { return -1 }
      set meet [expr {max($meet, $level)}]
    }
    return $meet
  }

  # Where a gate finds no net on its SRAM's branch, the SRAM comes to the
  # gate instead: all its clock pins (the functional and the memory-test
  # clock, which the tree builder may put on different leaves) join the
  # gate's clock net, or the nearest net above it with a strong driver and
  # room below the fanout limit, such that every capture gate of that SRAM
  # then meets the SRAM's clock at most GATE_CLIMB_LEVELS above the SRAM's
  # net. The SRAM is then clocked about as early as the gate, some 0.5 ns
  # before its capture registers: its read paths gain that setup, and its
  # input paths, with nanoseconds to spare, lose it.
  proc sram_to_gates {macro_name try_gates all_gates} {
    set macro [get_cells $macro_name]
    set pins [lmap pin [get_pins -of_objects $macro] {
      if {![string match *_CLK [get_full_name $pin]]} continue
      set pin
    }]
    set old_names [lsort -unique [lmap pin $pins { get_full_name [get_nets -of_objects $pin] }]]
    set before [lmap pin $pins { format %.3f [arrival $pin] }]
    set chosen ""
    foreach gate $try_gates {
      set gate_net [get_full_name [get_nets -of_objects [pin_named $gate CLK]]]
      foreach name [concat [list $gate_net] [clock_nets_up [pin_named $gate CLK]]] {
        set net [get_nets $name]
        set already [llength [lmap pin $pins { if {[get_full_name [get_nets -of_objects $pin]] ne $name} continue; set pin }]]
        if {[llength [net_loads_of $net]] + [llength $pins] - $already > $::fanout_limit || ![strong_driver $net]} continue
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set sram_nets [concat [list $name] [clock_nets_up [lindex [input_pins [get_property $driver instance]] 0]]]
        set worst 0
        foreach other $all_gates {
          set meet [meet_level $sram_nets $other]
          if {$meet < 0 || $meet > $::env(GATE_CLIMB_LEVELS)} { set worst -1; break }
          set worst [expr {max($worst, $meet)}]
        }
        if {$worst < 0} continue
        set chosen $name
        break
      }
      if {$chosen ne ""} break
    }
    if {$chosen eq ""} {
      puts "gate_balance: $macro_name finds no net beside its gates ([join [lmap gate $try_gates { get_full_name $gate }] {, }])"
      return 0
    }
    foreach pin $pins { move_pin $pin [get_nets $chosen] }
    estimate_parasitics -placement
    puts [format "gate_balance: %s joins %s beside its gates (%s): %.3f ns, was %s ns; its capture gates meet it at most %d levels above" \
            [join [lmap pin $pins { get_full_name $pin }] ", "] $chosen \
            [join [lmap gate $try_gates { get_full_name $gate }] ", "] [arrival [lindex $pins 0]] [join $before /] $worst]
    foreach old_name $old_names {
      if {$old_name ne $chosen} { remove_dangling [get_nets $old_name] }
    }
    return 1
  }

  set joined 0
  dict for {macro_name off_gates} $off_branch {
    incr joined [sram_to_gates $macro_name $off_gates [dict get $capture_gates $macro_name]]
  }
  puts "gate_balance: $joined SRAMs joined their capture gates' nets"

  # ---------------------------------------------------------------------------
  # SRAM clock pins
  # ---------------------------------------------------------------------------

  # The SRAM read paths are the worst of the block, and the tree builder may
  # clock an SRAM later than the registers that capture its data. Each SRAM
  # clock pin that comes later than the mean arrival at those registers climbs
  # its own branch, one ancestor net at a time, until it is no later. Its
  # input paths have nanoseconds of setup to spare, and their hold gains.

  set climbed 0
  foreach macro $memories {
    set captures [capturing_clock_pins $macro]
    if {![llength $captures]} continue
    set target [mean_arrival $captures]

    # Clock pins on one net move together
    set groups {}
    foreach pin [get_pins -of_objects $macro] {
      if {![string match *_CLK [get_full_name $pin]]} continue
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {start_name pins} $groups {
      set start [get_nets $start_name]
      set net $start
      set level 0
      while {[arrival [lindex $pins 0]] > $target} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set instance [get_property $driver instance]
        if {$instance eq "" || ![is_repeater $instance]} break
        set upper [get_nets -quiet -of_objects [lindex [input_pins $instance] 0]]
        if {$upper eq ""} break
        if {[llength [net_loads_of $upper]] + [llength $pins] > $fanout_limit || ![strong_driver $upper]} break
        foreach pin $pins {
          disconnect_pin $net $pin
          connect_pin $upper $pin
        }
        estimate_parasitics -placement
        set net $upper
        incr level
      }
      if {$level == 0} continue
      incr climbed
      puts [format "gate_balance: %s joins %s, %d levels up, %.3f ns against %.3f ns at its capture registers" \
              [join [lmap pin $pins { get_full_name $pin }] ", "] [get_full_name $net] $level \
              [arrival [lindex $pins 0]] $target]

      # Dangling branch
      set old_net $start
      while {[llength [net_loads_of $old_net]] == 0} {
        set drivers [get_pins -quiet -of_objects $old_net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set driver [get_property $drivers instance]
        if {![is_repeater $driver] || ![string match clk* [get_full_name $driver]]} break
        set upstream [get_nets -quiet -of_objects [lindex [input_pins $driver] 0]]
        puts "gate_balance: removes [get_full_name $driver], which drove nothing else"
        delete_instance $driver
        delete_net $old_net
        if {$upstream eq ""} break
        set old_net $upstream
      }
    }
  }
  puts "gate_balance: $climbed SRAM clock nets moved up their branches"

}

# ---------------------------------------------------------------------------
# Gated against free branches
# ---------------------------------------------------------------------------

# A gate on a tree buffer weaker than GATE_DRIVER_CELL takes that size
# for the buffer. A small leaf buffer that balances on estimates came late
# once its wire was extracted (the APB ID 2 gate on a buf_1 in run R47).
if {[info exists ::env(GATE_DRIVER_CELL)] && $::env(GATE_DRIVER_CELL) ne ""} {
  regexp {_(\d+)$} $::env(GATE_DRIVER_CELL) -> wanted
  set resized 0
  foreach gate $gates {
    set driver [net_driver [pin_named $gate CLK]]
    if {[llength $driver] != 1} continue
    set instance [get_property $driver instance]
    if {$instance eq "" || ![is_repeater $instance]} continue
    if {![regexp {_(\d+)$} [get_property $instance ref_name] -> strength] || $strength >= $wanted} continue
    puts "gate_balance: [get_full_name $instance] ([get_property $instance ref_name]) drives [get_full_name $gate], now $::env(GATE_DRIVER_CELL)"
    resize_cell $instance $::env(GATE_DRIVER_CELL)
    incr resized
  }
  estimate_parasitics -placement
  puts "gate_balance: $resized gate drivers resized"
}

# The tree builder balances gated branches only coarsely. A branch whose
# registers come earlier than the free registers of their clock by more
# than the tolerance gets delay buffers ahead of its gate, one at a time,
# until it is within the tolerance or one more would overshoot.
estimate_parasitics -placement
set added 0
foreach gate $gates {
  set sinks [gated_sinks $gate]
  with_output_to_variable text { report_arrival {*}$::arrival_scene -digits 6 [pin_named $gate CLK] }
  if {![regexp -line {^\((clk_\w+) \^\)} $text -> clock]} { error "cannot read the clock of [get_full_name $gate]" }
  set apart [expr {[mean_arrival $sinks] - $free($clock)}]

  # A late branch takes its clock one net higher while that brings it
  # nearer, within the fanout limit and on a strong driver; an early one
  # then gets delay cells below.
  while {$apart > $tolerance} {
    set clock_pin [pin_named $gate CLK]
    set net [get_nets -of_objects $clock_pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set instance [get_property $driver instance]
    if {$instance eq "" || ![is_repeater $instance]} break
    set upper [get_nets -quiet -of_objects [lindex [input_pins $instance] 0]]
    if {$upper eq "" || [llength [net_loads_of $upper]] >= $fanout_limit || ![strong_driver $upper]} break
    set net_name [get_full_name $net]
    move_pin $clock_pin $upper
    estimate_parasitics -placement
    set higher [expr {[mean_arrival $sinks] - $free($clock)}]
    if {abs($higher) >= abs($apart)} {
      move_pin $clock_pin [get_nets $net_name]
      estimate_parasitics -placement
      break
    }
    set apart $higher
    puts [format "gate_balance: %s climbs to %s, %+.1f ps" [get_full_name $gate] [get_full_name $upper] [expr {$apart * 1000}]]
    remove_dangling [get_nets $net_name]
  }

  set count 0
  while {$apart < -$tolerance} {
    set clock_pin [pin_named $gate CLK]
    set name [string map {. _ / _ [ _ ] _} [get_full_name $gate]]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_pin] \
                  -buffer_name clkbal_${name}_$count -net_name clkbal_${name}_net_$count]
    estimate_parasitics -placement
    set later [expr {[mean_arrival $sinks] - $free($clock)}]
    # One cell too many is taken out again by hand, since remove_buffers
    # with a name that matches nothing strips every buffer
    if {abs($later) > abs($apart)} {
      set clock_pin [pin_named $gate CLK]
      set input_net [get_nets -of_objects [lindex [input_pins $buffer] 0]]
      set output_net [get_nets -of_objects $clock_pin]
      disconnect_pin $output_net $clock_pin
      delete_instance $buffer
      delete_net $output_net
      connect_pin $input_net $clock_pin
      estimate_parasitics -placement
      break
    }
    set apart $later
    incr count
    incr added
  }
  puts [format "gate_balance: %-50s %4d flops %+7.1f ps from the free registers, %d delay cells" \
          [get_full_name $gate] [llength $sinks] [expr {$apart * 1000}] $count]
}
puts "gate_balance: $added delay cells ahead of the gates"

if {!$trunk} {

  # ---------------------------------------------------------------------------
  # SRAMs beside their gates, again
  # ---------------------------------------------------------------------------

  # Step 3 may take a capture gate further up, and the tree builder may have
  # hung an SRAM's memory-test clock pin on another leaf than its functional
  # one. Each SRAM with a capture gate that now meets one of its clock pins
  # more than GATE_CLIMB_LEVELS above comes to its gates as above, the
  # furthest gate tried first.
  set joined 0
  dict for {macro_name all_gates} $capture_gates {
    set macro [get_cells $macro_name]
    set far {}
    foreach gate $all_gates {
      set meet [sram_meet $macro $gate]
      if {$meet < 0} { set meet 99 }
      if {$meet > $::env(GATE_CLIMB_LEVELS)} { lappend far [list $meet $gate] }
    }
    if {![llength $far]} continue
    set try [lmap entry [lsort -integer -decreasing -index 0 $far] { lindex $entry 1 }]
    incr joined [sram_to_gates $macro_name $try $all_gates]
  }
  puts "gate_balance: $joined more SRAMs joined their capture gates' nets"

  # ---------------------------------------------------------------------------
  # SRAMs clocked early
  # ---------------------------------------------------------------------------

  # A speed grade clocks the SRAMs named in SRAM_EARLY_LAUNCH_CELLS at least
  # SRAM_EARLY_LAUNCH_PS before the mean arrival at their capture registers,
  # so that their read paths gain that setup from their input paths' spare.
  # This runs last, after the gates have moved. All clock pins of every SRAM
  # go onto its functional pin's net first, since only that pin times the
  # read data in the Liberty view while the memory-test pin launches it in
  # the test mode. The named SRAMs' pins then climb together, within the
  # fanout and driver limits and at most GATE_CLIMB_LEVELS nets. Releases 2.0
  # and 2.1 set neither variable.
  if {[info exists ::env(SRAM_EARLY_LAUNCH_PS)] && $::env(SRAM_EARLY_LAUNCH_PS) > 0} {
    set early [expr {$::env(SRAM_EARLY_LAUNCH_PS) / 1000.0}]
    set short 0
    foreach macro $memories {
      set macro_name [get_full_name $macro]
      set named 0
      foreach pattern $::env(SRAM_EARLY_LAUNCH_CELLS) {
        if {[string match $pattern $macro_name]} { set named 1 }
      }

      set pins [lmap pin [get_pins -of_objects $macro] {
        if {![string match *_CLK [get_full_name $pin]]} continue
        set pin
      }]
      set functional [lindex [lmap pin $pins {
        if {[string match *BIST* [get_full_name $pin]]} continue
        set pin
      }] 0]
      set net [get_nets -of_objects $functional]
      foreach pin $pins {
        set old [get_nets -of_objects $pin]
        if {[get_full_name $old] eq [get_full_name $net]} continue
        if {[llength [net_loads_of $net]] + 1 > $fanout_limit} {
          puts "gate_balance: [get_full_name $pin] cannot join [get_full_name $net], which drives $fanout_limit pins"
          continue
        }
        move_pin $pin $net
        remove_dangling $old
        puts "gate_balance: [get_full_name $pin] joins [get_full_name $net], its functional pin's net"
      }
      estimate_parasitics -placement
      if {!$named} continue

      set captures [capturing_clock_pins $macro]
      if {![llength $captures]} { error "$macro_name has no capture register" }
      set target [expr {[mean_arrival $captures] - $early}]
      set level 0
      while {$level < $::env(GATE_CLIMB_LEVELS) && [arrival $functional] > $target} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set instance [get_property $driver instance]
        if {$instance eq "" || ![is_repeater $instance]} break
        set upper [get_nets -quiet -of_objects [lindex [input_pins $instance] 0]]
        if {$upper eq ""} break
        if {[llength [net_loads_of $upper]] + [llength $pins] > $fanout_limit || ![strong_driver $upper]} break
        foreach pin $pins { move_pin $pin $upper }
        remove_dangling $net
        estimate_parasitics -placement
        set net $upper
        incr level
      }
      set lead [expr {$target + $early - [arrival $functional]}]
      if {$lead < $early} { incr short }
      puts [format "gate_balance: %s on %s, %d nets up, %.3f ns before its capture registers (aim %.3f ns)" \
              $macro_name [get_full_name $net] $level $lead $early]
    }
    puts "gate_balance: $short SRAMs clocked early by less than the aim"
  }

  # ---------------------------------------------------------------------------
  # Branch record
  # ---------------------------------------------------------------------------

  # For each gate that captures one SRAM's read data, the level above the
  # SRAM's leaf net at which the gate's clock path meets the SRAM's, counted
  # on the SRAM's side and the worst over its clock pins (0: the gate hangs
  # on the SRAM's own leaf net, or below it). Log only.
  set on_branch 0
  set capture_count 0
  foreach gate $gates {
    set macros {}
    foreach sink [gated_sinks $gate] {
      set macro [captured_macro [get_property $sink instance]]
      if {$macro ne ""} { lappend macros [get_full_name $macro] }
    }
    set macros [lsort -unique $macros]
    if {[llength $macros] != 1} continue
    incr capture_count
    set macro [get_cells [lindex $macros 0]]
    set meet [sram_meet $macro $gate]
    set depth 0
    foreach pin [get_pins -of_objects $macro] {
      if {[string match *_CLK [get_full_name $pin]]} { set depth [expr {max($depth, [llength [clock_nets_up $pin]])}] }
    }
    if {$meet >= 0 && $meet <= $::env(GATE_CLIMB_LEVELS)} { incr on_branch }
    puts [format "gate_balance: branch %-45s %-38s meets %2d of %2d levels above the SRAM's leaf" \
            [get_full_name $gate] [get_full_name $macro] $meet $depth]
  }
  puts "gate_balance: $on_branch of $capture_count SRAM-capture gates meet their SRAM's clock within $::env(GATE_CLIMB_LEVELS) levels above its leaf"
}

# ---------------------------------------------------------------------------
# SRAM leads on the trunk
# ---------------------------------------------------------------------------

# Each SRAM is clocked SRAM_EARLY_LAUNCH_PS (the SRAMs named in
# SRAM_EARLY_LAUNCH_CELLS) or SRAM_TRUNK_LEAD_PS (the rest) before the mean
# arrival at its capture registers, and at most SRAM_TRUNK_WINDOW_PS more.
# A late leaf takes the size that makes it earliest. An early one gets delay
# cells ahead of it, the largest that does not overshoot first.
if {$trunk} {
  set window [expr {$::env(SRAM_TRUNK_WINDOW_PS) / 1000.0}]
  set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set short 0
  foreach macro $memories {
    set macro_name [get_full_name $macro]
    set lead [expr {$::env(SRAM_TRUNK_LEAD_PS) / 1000.0}]
    foreach pattern $::env(SRAM_EARLY_LAUNCH_CELLS) {
      if {[string match $pattern $macro_name]} { set lead [expr {$::env(SRAM_EARLY_LAUNCH_PS) / 1000.0}] }
    }
    set functional [lindex [lmap pin [get_pins -of_objects $macro] {
      if {![string match *_CLK [get_full_name $pin]] || [string match *BIST* [get_full_name $pin]]} continue
      set pin
    }] 0]
    set leaf [get_property [net_driver $functional] instance]
    if {![string match sramclk_leaf_* [get_full_name $leaf]]} { error "$macro_name is not on a trunk leaf" }
    set captures [capturing_clock_pins $macro]
    if {![llength $captures]} { error "$macro_name has no capture register" }
    set latest [expr {[mean_arrival $captures] - $lead}]
    set earliest [expr {$latest - $window}]
    set before [arrival $functional]

    # Size
    if {[arrival $functional] > $latest} {
      set best [get_property [get_property $leaf liberty_cell] name]
      set best_arrival [arrival $functional]
      foreach size $leaf_sizes {
        resize_cell $leaf $size
        estimate_parasitics -placement
        if {[arrival $functional] < $best_arrival} {
          set best $size
          set best_arrival [arrival $functional]
        }
      }
      resize_cell $leaf $best
      estimate_parasitics -placement
    }

    # Delay cells
    set count 0
    set name [string map {. _ / _ [ _ ] _} $macro_name]
    foreach cell $::env(SRAM_TRUNK_DELAY_CELLS) {
      while {[arrival $functional] < $earliest} {
        set input [pin_named $leaf A]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $input] \
                      -buffer_name sramclk_delay_${name}_$count -net_name sramclk_delay_${name}_net_$count]
        estimate_parasitics -placement
        if {[arrival $functional] <= $latest} {
          incr count
          continue
        }
        set input [pin_named $leaf A]
        set upstream [get_nets -of_objects [lindex [input_pins $buffer] 0]]
        set output_net [get_nets -of_objects $input]
        disconnect_pin $output_net $input
        delete_instance $buffer
        delete_net $output_net
        connect_pin $upstream $input
        estimate_parasitics -placement
        break
      }
    }
    set reached [expr {$latest + $lead - [arrival $functional]}]
    if {$reached < $lead} { incr short }
    puts [format "gate_balance: %s on %s (%s), %d delay cells, %.3f ns before its capture registers (aim %.3f to %.3f, was %.3f)" \
            $macro_name [get_full_name $leaf] [get_property [get_property $leaf liberty_cell] name] $count $reached \
            $lead [expr {$lead + $window}] [expr {$latest + $lead - $before}]]
  }
  puts "gate_balance: $short SRAMs clocked early by less than the aim"
}
