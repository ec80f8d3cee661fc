# ---------------------------------------------------------------------------
# clock_skew_eco.tcl    Register clock arrivals brought together after routing
# ---------------------------------------------------------------------------

# The tree builder and the gate balancing work on estimated wires, and after
# routing the branches drift apart: the gated branches of the configuration
# registers and of a survivor memory's test collar come late, the result
# FIFO's and the soft-bit capture registers early; on the APB clock the
# register file's read and status branches early, three ID mask branches
# late. Here the spread of each clock's register arrivals is measured on the
# extracted wires of the routed layout, at the slow corner, as the mean of
# the early and late arrival (as the goal counts it), and narrowed by sizing
# and delay cells in the tree:
#
#  1. Late: the latest register's leaf buffer, or one of its two parents,
#     takes the size that makes that leaf earliest, so long as no register
#     below the parent becomes the earliest of the clock or later than the
#     latest. A leaf that no size helps is left.
#  2. Early branches: a gate or buffer above two or more leaves whose
#     registers all come earlier than the latest arrival less
#     CLOCK_SKEW_TARGET takes a delay cell ahead of it, or a buffer a size,
#     whichever brings them into that window nearest its middle, largest
#     branches first, so that one cell moves a whole branch.
#  3. Early leaves: each leaf still earlier than the window takes a size,
#     and a delay cell ahead of it if a size alone does not bring its
#     registers into the window. A clock gate that drives registers directly
#     takes only the delay cell.
#
# A change is kept only if no register below the changed buffer's parent
# loses setup slack below the smaller of its own slack and
# CLOCK_SKEW_SETUP_FLOOR, or gets a clock slew above the larger of its own
# and CLOCK_SKEW_MAX_SLEW. Buffers above a clock gate or an SRAM clock pin are
# not touched, so the gates' enable timing and the SRAM read paths keep their
# clock, except that with CLOCK_SKEW_GATE_SLACK the buffer above the gate of a
# late register may take a size where every gate below it has that much
# enable slack. Changed and added cells are legalized here, with at most
# CLOCK_TILE_LIMIT clock-tree cells in a tile as the tree stage spreads
# them, and fixed; their wires are left to the router (eco_hold.tcl), and
# the spread is measured again on extracted wires by the final timing.

set skew_target [expr {$::env(CLOCK_SKEW_TARGET)}]
set skew_floor  [expr {$::env(CLOCK_SKEW_SETUP_FLOOR)}]
set skew_max_slew [expr {$::env(CLOCK_SKEW_MAX_SLEW)}]
set skew_sizes  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set skew_delay_cells {sg13g2_buf_1 sg13g2_buf_2}

set skew_scene {}
set skew_scene_names [lmap handle [sta::corners] { $handle name }]
if {[llength $skew_scene_names] > 1} { set skew_scene [list -scene [lindex $skew_scene_names 0]] }

proc skew_arrival {pin} {
  with_output_to_variable text { report_arrival {*}$::skew_scene -digits 6 $pin }
  if {![regexp -line {^\(clk_\w+ \^\) r (\S+):(\S+) f} $text -> early late]} {
    error "clock_skew_eco: cannot read the clock arrival at [get_full_name $pin] from: $text"
  }
  expr {($early + $late) / 2.0}
}

proc skew_loads {net} { get_pins -quiet -of_objects $net -filter "direction == input" }
proc skew_out {instance} { lindex [get_pins -of_objects $instance -filter "direction == output"] 0 }
proc skew_in {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match */A $name] || [string match */CLK $name]} { return $pin }
  }
  error "clock_skew_eco: [get_full_name $instance] has no clock input"
}
proc skew_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  get_property $driver instance
}
proc skew_repeater {instance} {
  expr {$instance ne "" && ([get_property $instance is_buffer] || [get_property $instance is_inverter])}
}

# ---------------------------------------------------------------------------
# The tree
# ---------------------------------------------------------------------------
# A buffer may change if all below it are registers of the clock: no gate,
# SRAM or other load hangs beneath
proc skew_pure {cell_name} {
  set frontier [list [get_cells $cell_name]]
  while {[llength $frontier]} {
    set next {}
    foreach instance $frontier {
      foreach load [skew_loads [get_nets -of_objects [skew_out $instance]]] {
        set below [get_property $load instance]
        if {[skew_repeater $below]} { lappend next $below; continue }
        if {[get_property $below is_memory] || [get_property $below is_clock_gate] ||
            ![get_property $below is_sequential]} { return 0 }
      }
    }
    set frontier $next
  }
  return 1
}

# With CLOCK_SKEW_GATE_SLACK set, a buffer above clock gates may change if
# nothing but registers and gates hangs beneath and every gate's enable has
# at least that setup slack
set skew_gate_slack [expr {[info exists ::env(CLOCK_SKEW_GATE_SLACK)] ? $::env(CLOCK_SKEW_GATE_SLACK) : ""}]
proc skew_gate_enable_slack {instance} {
  set worst 1e9
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[string match */CLK [get_full_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}
proc skew_open {cell_name} {
  set frontier [list [get_cells $cell_name]]
  while {[llength $frontier]} {
    set next {}
    foreach instance $frontier {
      foreach load [skew_loads [get_nets -of_objects [skew_out $instance]]] {
        set below [get_property $load instance]
        if {[skew_repeater $below]} { lappend next $below; continue }
        if {[get_property $below is_clock_gate]} {
          if {[skew_gate_enable_slack $below] < $::skew_gate_slack} { return 0 }
          lappend next $below
          continue
        }
        if {[get_property $below is_memory] || ![get_property $below is_sequential]} { return 0 }
      }
    }
    set frontier $next
  }
  return 1
}

proc skew_range {} {
  set low 1e9
  set high -1e9
  dict for {name value} $::skew_now {
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  list $low $high
}

proc skew_region {cell_name} {
  set parent [dict get $::skew_parent $cell_name]
  if {$parent ne ""} { return [dict get $::skew_below $parent] }
  dict get $::skew_below $cell_name
}

# Arrivals of a region's registers, and their range
proc skew_measure {names} {
  set values [dict create]
  set low 1e9
  set high -1e9
  foreach name $names {
    set value [skew_arrival [get_pins $name]]
    dict set values $name $value
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  list $values $low $high
}

# Range of the registers outside a region
proc skew_outside {names} {
  set inside [dict create]
  foreach name $names { dict set inside $name 1 }
  set low 1e9
  set high -1e9
  dict for {name value} $::skew_now {
    if {[dict exists $inside $name]} continue
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  list $low $high
}

# Setup slack of a region's registers, at their data input and output
set skew_slack_start [dict create]
proc skew_slack {name} {
  set instance [get_property [get_pins $name] instance]
  set worst 1e9
  foreach pin [get_pins -of_objects $instance] {
    set pin_name [get_full_name $pin]
    if {![string match */D $pin_name] && ![string match */Q $pin_name]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}
proc skew_setup_ok {names} {
  foreach name $names {
    if {![dict exists $::skew_slack_start $name]} continue
    set floor [expr {min([dict get $::skew_slack_start $name], $::skew_floor) - 0.001}]
    if {[skew_slack $name] < $floor} { return 0 }
  }
  return 1
}
proc skew_remember_slack {names} {
  foreach name $names {
    if {![dict exists $::skew_slack_start $name]} { dict set ::skew_slack_start $name [skew_slack $name] }
    if {![dict exists $::skew_slew_start $name]} { dict set ::skew_slew_start $name [skew_slew $name] }
  }
}

# Clock slew at a register, the worse edge
set skew_slew_start [dict create]
proc skew_slew {name} { get_property [get_pins $name] slew_max }
proc skew_slew_ok {names} {
  foreach name $names {
    if {![dict exists $::skew_slew_start $name]} continue
    set limit [expr {max([dict get $::skew_slew_start $name], $::skew_max_slew) + 0.001}]
    if {[skew_slew $name] > $limit} { return 0 }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------

set skew_count 0
set skew_added {}
set skew_resized {}

proc skew_size {cell_name master} { replace_cell [get_cells $cell_name] $master }

# Clock-tree cells by tile of the die, counted as flow/clock_spread.tcl and
# the drop analysis count them: tree buffers, and any other cell with two
# pins on clock nets. A delay cell goes into the tile of the cell it feeds
# if that has room under CLOCK_TILE_LIMIT, else into the nearest tile with
# room up to three tiles away, at the point nearest that cell and off the
# SRAMs; where none has room, no delay cell is tried.
set skew_block [ord::get_db_block]
set skew_tile [expr {round($::env(CLOCK_TILE) * [$skew_block getDbUnitsPerMicron])}]
set skew_tile_limit $::env(CLOCK_TILE_LIMIT)
set skew_margin [expr {5 * [$skew_block getDbUnitsPerMicron]}]
proc skew_tile_key {x y} {
  set die [$::skew_block getDieArea]
  list [expr {($x - [$die xMin]) / $::skew_tile}] [expr {($y - [$die yMin]) / $::skew_tile}]
}
proc skew_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc skew_clock_cells {} {
  set cells [dict create]
  foreach inst [$::skew_block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr on_clock }
    }
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match clkload* $name] || $on_clock >= 2} {
      dict lappend cells [skew_tile_key {*}[skew_centre $inst]] $name
    }
  }
  return $cells
}
set skew_tiles [dict create]
dict for {key names} [skew_clock_cells] { dict set skew_tiles $key [llength $names] }

# SRAM outlines with a 10 um halo, where no cell can go
set skew_macros {}
foreach inst [$skew_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {2 * $skew_margin}]
  lappend skew_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc skew_on_macro {x y} {
  foreach box $::skew_macros {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# Where a delay cell ahead of the cell would go, or "" if no tile has room
proc skew_spot {cell_name {away {}} {inset 1} {point {}}} {
  set inst [$::skew_block findInst $cell_name]
  lassign [expr {[llength $point] ? $point : [skew_centre $inst]}] x y
  lassign [skew_tile_key $x $y] column row
  set die [$::skew_block getDieArea]
  set core [$::skew_block getCoreArea]
  set best ""
  for {set dx -3} {$dx <= 3} {incr dx} {
    for {set dy -3} {$dy <= 3} {incr dy} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      set count [expr {[dict exists $::skew_tiles $key] ? [dict get $::skew_tiles $key] : 0}]
      if {$count >= $::skew_tile_limit || $key in $away} continue
      set left   [expr {max([$core xMin], [$die xMin] + [lindex $key 0] * $::skew_tile) + $inset * $::skew_margin}]
      set bottom [expr {max([$core yMin], [$die yMin] + [lindex $key 1] * $::skew_tile) + $inset * $::skew_margin}]
      set right  [expr {min([$core xMax], [$die xMin] + ([lindex $key 0] + 1) * $::skew_tile) - ($inset + 1) * $::skew_margin}]
      set top    [expr {min([$core yMax], [$die yMin] + ([lindex $key 1] + 1) * $::skew_tile) - ($inset + 1) * $::skew_margin}]
      if {$right < $left || $top < $bottom} continue
      set new_x [expr {min(max($x, $left), $right)}]
      set new_y [expr {min(max($y, $bottom), $top)}]
      if {[skew_on_macro $new_x $new_y]} continue
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $new_x $new_y $key] }
    }
  }
  if {$best eq ""} { return "" }
  lrange $best 1 end
}

proc skew_insert {cell_name master spot} {
  set name "clkskew_$::skew_count"
  incr ::skew_count
  set buffer [insert_buffer -buffer_cell $master -load_pins [list [skew_in [get_cells $cell_name]]] \
                -buffer_name $name -net_name ${name}_net]
  lassign $spot x y
  set inst [$::skew_block findInst [get_full_name $buffer]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$::skew_block findNet [get_full_name [get_nets -of_objects [skew_out $buffer]]]] setSigType CLOCK
  return $buffer
}

proc skew_remove {buffer cell_name} {
  set clock_pin [skew_in [get_cells $cell_name]]
  set input_net [get_nets -of_objects [skew_in $buffer]]
  set output_net [get_nets -of_objects $clock_pin]
  disconnect_pin $output_net $clock_pin
  delete_instance $buffer
  delete_net $output_net
  connect_pin $input_net $clock_pin
}

# The options for one cell: its sizes, and for the early side a delay cell
# ahead of it with each size. Each is tried, measured and undone; the best
# by the given cost is applied.
proc skew_try {cell_name early cost_proc} {
  set cell [get_cells $cell_name]
  set gate [get_property $cell is_clock_gate]
  set master [get_property $cell ref_name]
  set names [skew_region $cell_name]
  skew_remember_slack $names
  lassign [skew_outside $names] out_low out_high
  lassign [skew_measure $names] values low high
  set best [list [$cost_proc $cell_name $values $low $high $out_low $out_high] none $master]

  set sizes [expr {$gate ? [list $master] : $::skew_sizes}]
  set spot ""
  if {$early} { set spot [skew_spot $cell_name] }
  set inserts [expr {$spot ne "" ? [concat none $::skew_delay_cells] : {none}}]
  foreach insert $inserts {
    set buffer ""
    if {$insert ne "none"} { set buffer [skew_insert $cell_name $insert $spot] }
    foreach size $sizes {
      if {$insert eq "none" && $size eq $master} continue
      if {$size ne [get_property [get_cells $cell_name] ref_name]} { skew_size $cell_name $size }
      lassign [skew_measure $names] values low high
      set cost [$cost_proc $cell_name $values $low $high $out_low $out_high]
      if {$cost < [lindex $best 0] - 0.0005 && [skew_slew_ok $names] && [skew_setup_ok $names]} {
        set best [list $cost $insert $size]
      }
    }
    if {[get_property [get_cells $cell_name] ref_name] ne $master} { skew_size $cell_name $master }
    if {$buffer ne ""} { skew_remove $buffer $cell_name }
  }

  lassign $best cost insert size
  if {$insert eq "none" && $size eq $master} { return 0 }
  if {$insert ne "none"} {
    lappend ::skew_added [get_full_name [skew_insert $cell_name $insert $spot]]
    dict incr ::skew_tiles [lindex $spot 2]
  }
  if {$size ne $master} {
    skew_size $cell_name $size
    lappend ::skew_resized $cell_name
  }
  lassign [skew_measure $names] values low high
  dict for {name value} $values { dict set ::skew_now $name $value }
  puts [format "clock_skew_eco: %-40s %s%s, registers below its parent %.3f to %.3f ns" $cell_name \
          [expr {$size ne $master ? "$master -> $size" : $master}] \
          [expr {$insert ne "none" ? ", $insert ahead" : ""}] $low $high]
  return 1
}

# Late side: the leaf's own latest register, with nothing below the parent
# earlier than the clock's earliest or later than its latest
proc skew_cost_late {cell_name values low high out_low out_high} {
  set own -1e9
  foreach name [dict get $::skew_below $::skew_focus] {
    set own [expr {max($own, [dict get $values $name])}]
  }
  set penalty 0.0
  if {$low < $::skew_low - 0.0005} { set penalty [expr {$penalty + 10 + $::skew_low - $low}] }
  if {$high > $::skew_high + 0.0005} { set penalty [expr {$penalty + 10 + $high - $::skew_high}] }
  expr {$own + $penalty}
}

# Early side: distance of the leaf's registers from the window below the
# latest arrival, and a tenth of their distance from its middle, so that of
# the changes that reach the window the one landing nearest its middle is
# taken. Registers below the parent may not become later than the latest;
# they may come a little earlier (a smaller cell loads the parent less), and
# their own leaves follow in the same pass.
proc skew_cost_early {cell_name values low high out_low out_high} {
  set own_low 1e9
  set own_high -1e9
  foreach name [dict get $::skew_below $cell_name] {
    set own_low [expr {min($own_low, [dict get $values $name])}]
    set own_high [expr {max($own_high, [dict get $values $name])}]
  }
  set floor [expr {$::skew_high - $::skew_target}]
  set middle [expr {$::skew_high - $::skew_target / 2.0}]
  set cost [expr {max(0.0, $floor - $own_low) + max(0.0, $own_high - $::skew_high)}]
  set cost [expr {$cost + 0.1 * abs(($own_low + $own_high) / 2.0 - $middle)}]
  if {$high > $::skew_high + 0.0005} { set cost [expr {$cost + 10 + $high - $::skew_high}] }
  return $cost
}

# ---------------------------------------------------------------------------
# Clock slew at the registers
# ---------------------------------------------------------------------------

# With CLOCK_PIN_SLEW set, the leaf buffer of a register whose clock slew at
# the slow corner is over it moves to the middle of the leaf's registers,
# or the nearest point off the SRAMs in a tile with room. In run R51 a
# collar's fail flag sat 249 um from its leaf, which its other registers
# held beyond an SRAM, and its clock slew of 0.197 ns at the slow corner
# broke sign-off's limit of 150 ps at the typical one. The wires of a moved
# leaf are extracted again only after they are routed, so a grade moves
# leaves in a fix round of its own (ECO_FIX_ROUND), which leaves out the
# balancing below.
set skew_moved {}
if {[info exists ::env(CLOCK_PIN_SLEW)] && $::env(CLOCK_PIN_SLEW) ne ""} {
  foreach pin [all_registers -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_memory] || [get_property $instance is_clock_gate]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(CLOCK_PIN_SLEW)} continue
    set leaf [skew_driver $pin]
    if {$leaf eq "" || ![skew_repeater $leaf] || [get_full_name $leaf] in $skew_moved} continue
    set xs {}
    set ys {}
    foreach load [skew_loads [get_nets -of_objects [skew_out $leaf]]] {
      lassign [skew_centre [$skew_block findInst [get_full_name [get_property $load instance]]]] x y
      lappend xs $x
      lappend ys $y
    }
    set point [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set spot [skew_spot [get_full_name $leaf] {} 1 $point]
    if {$spot eq ""} {
      puts "clock_skew_eco: no tile has room for [get_full_name $leaf] among its registers"
      continue
    }
    set inst [$skew_block findInst [get_full_name $leaf]]
    dict incr skew_tiles [skew_tile_key {*}[skew_centre $inst]] -1
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $spot 0] [lindex $spot 1]
    dict incr skew_tiles [lindex $spot 2]
    lappend skew_moved [get_full_name $leaf]
    puts [format "clock_skew_eco: %s moves to (%.1f, %.1f) among its %d registers, for %s at %.3f ns of clock slew" \
            [get_full_name $leaf] [expr {[lindex $spot 0] / double([$skew_block getDbUnitsPerMicron])}] \
            [expr {[lindex $spot 1] / double([$skew_block getDbUnitsPerMicron])}] [llength $xs] [get_full_name $pin] $slew]
  }
  puts "clock_skew_eco: [llength $skew_moved] leaf buffers moved for the clock slew at their registers"
}

# ---------------------------------------------------------------------------
# Each clock in turn
# ---------------------------------------------------------------------------

set skew_clocks [expr {[info exists ::env(ECO_FIX_ROUND)] ? {} : [lmap clock [all_clocks] { get_name $clock }]}]
foreach skew_clock $skew_clocks {
  # Registers of the clock, without SRAMs and clock gates
  set skew_sinks {}
  foreach pin [all_registers -clock_pins -clock $skew_clock] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_memory] || [get_property $instance is_clock_gate]} continue
    lappend skew_sinks $pin
  }
  if {![llength $skew_sinks]} continue

  # Leaf of each register (the cell driving its clock pin) and, walking up,
  # the parent of every clock cell
  set skew_leaf [dict create]
  set skew_parent [dict create]
  set skew_below [dict create]
  foreach pin $skew_sinks {
    set name [get_full_name $pin]
    set leaf [skew_driver $pin]
    if {$leaf eq ""} continue
    dict set skew_leaf $name [get_full_name $leaf]
    set cell $leaf
    while {$cell ne ""} {
      set cell_name [get_full_name $cell]
      dict lappend skew_below $cell_name $name
      if {[dict exists $skew_parent $cell_name]} {
        # Already walked: only the registers below need adding
        set up [dict get $skew_parent $cell_name]
        while {$up ne ""} {
          dict lappend skew_below $up $name
          set up [dict get $skew_parent $up]
        }
        break
      }
      set upper [skew_driver [skew_in $cell]]
      if {$upper ne "" && ([skew_repeater $upper] || [get_property $upper is_clock_gate])} {
        dict set skew_parent $cell_name [get_full_name $upper]
        set cell $upper
      } else {
        dict set skew_parent $cell_name ""
        set cell ""
      }
    }
  }

  set skew_now [dict create]
  foreach pin $skew_sinks { dict set skew_now [get_full_name $pin] [skew_arrival $pin] }

  lassign [skew_range] low high
  set skew_start [expr {$high - $low}]
  puts [format "clock_skew_eco: %d registers of %s, %d leaves, arrivals %.3f to %.3f ns (spread %.3f, target %.3f)" \
          [llength $skew_sinks] $skew_clock [llength [lsort -unique [dict values $skew_leaf]]] $low $high \
          $skew_start $skew_target]

  # 1. Late side
  set skew_stuck [dict create]
  set skew_middle [lindex [lsort -real [dict values $skew_now]] [expr {[dict size $skew_now] / 2}]]
  for {set step 0} {$step < 400} {incr step} {
    lassign [skew_range] ::skew_low ::skew_high
    if {$::skew_high - $::skew_low <= $skew_target} break
    # The latest register whose leaf may still move
    set latest ""
    set latest_value -1e9
    dict for {name value} $skew_now {
      set leaf [dict get $skew_leaf $name]
      if {[dict exists $skew_stuck $leaf] || $value <= $latest_value} continue
      set latest $name
      set latest_value $value
    }
    if {$latest eq "" || $latest_value <= $skew_middle + $skew_target / 2} break
    set ::skew_focus [dict get $skew_leaf $latest]
    set moved 0
    set cell $::skew_focus
    for {set level 0} {$level < 3 && $cell ne ""} {incr level} {
      if {![get_property [get_cells $cell] is_clock_gate] && [skew_pure $cell]} {
        if {[skew_try $cell 0 skew_cost_late]} { set moved 1; break }
      }
      set cell [dict get $skew_parent $cell]
    }

    # A grade may also size the buffer above a gate whose enable has setup
    # slack to give, such as the APB gates on their 20 ns period: their
    # latest registers cannot come earlier otherwise
    if {!$moved && $skew_gate_slack ne ""} {
      set cell [dict get $skew_parent $::skew_focus]
      while {$cell ne "" && ![get_property [get_cells $cell] is_clock_gate]} { set cell [dict get $skew_parent $cell] }
      if {$cell ne ""} { set cell [dict get $skew_parent $cell] }
      if {$cell ne "" && ![get_property [get_cells $cell] is_clock_gate] && [skew_open $cell]} {
        if {[skew_try $cell 0 skew_cost_late]} { set moved 1 }
      }
    }
    if {!$moved} { dict set skew_stuck $::skew_focus 1 }
  }

  # 2. Early side, whole branches first: a gate or buffer above two or more
  # leaves whose registers all come earlier than the window takes its change
  # there, so that one delay cell moves the branch, largest branches first
  lassign [skew_range] ::skew_low ::skew_high
  set branches {}
  dict for {cell names} $skew_below {
    if {[llength [lsort -unique [lmap name $names { dict get $skew_leaf $name }]]] < 2} continue
    set latest -1e9
    foreach name $names { set latest [expr {max($latest, [dict get $skew_now $name])}] }
    if {$latest >= $::skew_high - $skew_target} continue
    lappend branches [list $cell [llength $names]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $branches] {
    set cell [lindex $entry 0]
    set latest -1e9
    foreach name [dict get $skew_below $cell] { set latest [expr {max($latest, [dict get $skew_now $name])}] }
    if {$latest >= $::skew_high - $skew_target} continue
    if {![get_property [get_cells $cell] is_clock_gate] && ![skew_pure $cell]} continue
    lassign [skew_range] ::skew_low ::skew_high
    skew_try $cell 1 skew_cost_early
  }

  # 3. Early side, each leaf
  lassign [skew_range] ::skew_low ::skew_high
  for {set pass 0} {$pass < 2} {incr pass} {
    set leaves [dict create]
    dict for {name value} $skew_now {
      if {$value >= $::skew_high - $skew_target} continue
      set leaf [dict get $skew_leaf $name]
      if {![dict exists $leaves $leaf] || $value < [dict get $leaves $leaf]} { dict set leaves $leaf $value }
    }
    if {![dict size $leaves]} break
    set order [lsort -real -index 1 [lmap {leaf value} $leaves { list $leaf $value }]]
    foreach entry $order {
      set leaf [lindex $entry 0]
      lassign [skew_range] ::skew_low ::skew_high
      set cell [get_cells $leaf]
      if {![get_property $cell is_clock_gate] && ![skew_pure $leaf]} continue
      skew_try $leaf 1 skew_cost_early
    }
  }

  # All arrivals read again, since changes shift their neighbours' loads
  foreach pin $skew_sinks { dict set skew_now [get_full_name $pin] [skew_arrival $pin] }
  lassign [skew_range] low high
  puts [format "clock_skew_eco: %s spread %.3f -> %.3f ns (%.3f to %.3f) before routing the changes" \
          $skew_clock $skew_start [expr {$high - $low}] $low $high]
}

set skew_added [lsort -unique $skew_added]
set skew_resized [lsort -unique $skew_resized]
puts "clock_skew_eco: [llength $skew_resized] cells resized, [llength $skew_added] delay cells added"

# The changed clock cells are legalized. One that the legalizer pushed into
# a tile over the limit moves to the nearest tile with room that it has not
# been in, 10 um or more inside it and further in each round, and off the
# SRAMs' outlines, for up to five rounds.
set block [ord::get_db_block]
set changed [dict create]
foreach name [concat $skew_added $skew_resized $skew_moved] {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} continue
  $instance setPlacementStatus PLACED
  dict set changed $name 1
}
detailed_placement
set tried [dict create]
for {set round 0} {$round < 5} {incr round} {
  set cells [skew_clock_cells]
  set skew_tiles [dict create]
  dict for {key names} $cells { dict set skew_tiles $key [llength $names] }
  set moves 0
  dict for {key names} $cells {
    set excess [expr {[llength $names] - $skew_tile_limit}]
    foreach name $names {
      if {$excess <= 0} break
      if {![dict exists $changed $name]} continue
      dict lappend tried $name $key
      set spot [skew_spot $name [dict get $tried $name] [expr {$round + 2}]]
      if {$spot eq ""} {
        puts "clock_skew_eco: $name finds no tile with room for it near tile $key"
        continue
      }
      puts "clock_skew_eco: $name moves from tile $key to tile [lindex $spot 2]"
      dict lappend tried $name [lindex $spot 2]
      [$block findInst $name] setLocation [lindex $spot 0] [lindex $spot 1]
      dict incr skew_tiles $key -1
      dict incr skew_tiles [lindex $spot 2]
      incr excess -1
      incr moves
    }
  }
  if {!$moves} break
  detailed_placement
}
set peak 0
set over 0
dict for {key names} [skew_clock_cells] {
  set peak [expr {max($peak, [llength $names])}]
  if {[llength $names] > $skew_tile_limit} { incr over }
}
puts "clock_skew_eco: at most $peak clock-tree cells in a tile, $over tiles over $skew_tile_limit"

# Fixed again, as the tree stage leaves them, so that the hold repair's
# legalizing moves other cells round them
dict for {name _} $changed { [$block findInst $name] setPlacementStatus FIRM }
