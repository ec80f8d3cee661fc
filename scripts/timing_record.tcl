# ---------------------------------------------------------------------------
# timing_record.tcl    Worst paths, resets and clock trees of one session
# ---------------------------------------------------------------------------

# Inputs
foreach name {LIB_FILES LEF_FILES DEF_FILE SPEF_FILE MODE_SDC OUT_DIR MODE CORNER THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {LIB_FILES LEF_FILES DEF_FILE SPEF_FILE MODE_SDC} {
    foreach file $::env($name) {
        if {![file readable $file]} { error "$name names $file, which cannot be read" }
    }
}

set_thread_count $::env(THREADS)

# Session table, renamed into place only at the end
set out $::env(OUT_DIR)
file mkdir $out
set record [open $out/session.part w]

proc emit {args} { puts $::record [join $args \t] }

emit session $::env(MODE) $::env(CORNER) $::env(SPEF_FILE)

# ---------------------------------------------------------------------------
# Layout and parasitics
# ---------------------------------------------------------------------------

foreach file $::env(LIB_FILES) {
    read_liberty $file
    emit liberty $file
}
foreach file $::env(LEF_FILES) { read_lef $file }
read_def $::env(DEF_FILE)

# Names in the parasitics are read with the divider that the file declares.
# The timer takes its own one only, so another one stops the session
# instead of leaving nets bare.
set stream [open $::env(SPEF_FILE)]
set divider ""
while {$divider eq "" && [gets $stream line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $stream
if {$divider eq ""} { error "$::env(SPEF_FILE) declares no divider before its name map" }
set_hierarchy_separator $divider
read_spef $::env(SPEF_FILE)
set_hierarchy_separator /

# ---------------------------------------------------------------------------
# Mode constraints, read as the sign-off reads them
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets asked for clock arrivals before the loads were set, and
# the timer keeps the nets it reduced then, so the parasitics are read again
set_hierarchy_separator $divider
read_spef $::env(SPEF_FILE)
set_hierarchy_separator /

# Units, clocks and buffer cells
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time\s+1ns\s*$} $units]} { error "times are not in ns: $units" }

foreach clock [all_clocks] {
    emit clock [get_full_name $clock] [get_property $clock period] {*}[lmap edge [$clock waveform] { expr {$edge * 1e9} }]
}

foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer]} { emit cell_kind [get_property $cell name] buffer }
    if {[get_property $cell is_inverter]} { emit cell_kind [get_property $cell name] inverter }
}

# ---------------------------------------------------------------------------
# Worst slacks and paths
# ---------------------------------------------------------------------------

# Worst slack on each side
foreach side {max min} {
    with_output_to_variable text { report_worst_slack -$side -digits 6 }
    if {![regexp "worst slack $side (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
        error "cannot read the worst $side slack from: $text"
    }
    emit worst $side $slack
}

proc start_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set instance [get_property $pin instance]
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} { return macro }
    return register
}

# Early and late arrival of the clock's rising edge; a sink that the edge
# reaches inverted is marked so
proc sink_arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head [string map {( \\( ) \\) ^ \\^} "($clock ^)"]
    if {[regexp -line "^$head r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        if {[string is double -strict $rise_early]} { return [list $rise_early $rise_late upright] }
        if {[string is double -strict $fall_early]} { return [list $fall_early $fall_late inverted] }
    }
    return {- - unclocked}
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return - }
    get_full_name $clock
}

# The report gives each point of a path, the path ends give the exact times.
# An output delay counts from its reference register, whose early and late
# arrival are kept, since the sign-off's timer takes that latency on the
# data path's side.
proc paths {name args} {
    report_checks {*}$args -format json > $::out/$name.json
    set count 0
    foreach end [find_timing_paths {*}$args] {
        set start [get_property $end startpoint]
        set capture [clock_name [get_property $end endpoint_clock]]
        set reference {- - -}
        if {[$end is_output_delay] && $capture ne "-"} {
            set pin [[$end target_clk_path] pin]
            set reference [list [get_full_name $pin] {*}[lrange [sink_arrival $capture $pin] 0 1]]
        }
        emit path $name [get_full_name $start] [start_kind $start] [get_full_name [get_property $end endpoint]] \
            [clock_name [get_property $end startpoint_clock]] $capture [$end check_role] [$end path_group_name] \
            [get_property $end slack] [get_property $end arrival] [get_property $end required] \
            [expr {[$end target_clk_time] * 1e9}] [expr {[$end target_clk_delay] * 1e9}] \
            [expr {[$end margin] * 1e9}] [expr {[$end crpr] * 1e9}] {*}$reference
        incr count
    }
    return $count
}

# Ten paths a group, each to its own endpoint
set listed 10
emit listed $listed
foreach side {max min} {
    if {![paths worst_$side -path_delay $side -group_path_count $listed -endpoint_path_count 1 -sort_by_slack]} {
        error "no $side path in mode $::env(MODE) at the $::env(CORNER) corner"
    }
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set async_pins {}
foreach pin [all_registers -async_pins] { dict set async_pins $pin 1 }

# Netlist walk
proc output_pins {instance} { get_pins -of_objects $instance -filter "direction == output" }
proc load_pins {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} { return {} }
    get_pins -quiet -of_objects $net -filter "direction == input"
}
proc is_buffer {instance} { expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]} }

# Each load is logged with the buffers and inverters ahead of it. Other logic
# (the test bypass) is walked through and logged once.
proc reset_tree {reset start} {
    set frontier [list [list $start 0]]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item driver level
            foreach load [load_pins $driver] {
                set instance [get_property $load instance]
                set name [get_full_name $load]
                if {[dict exists $::async_pins $load]} {
                    with_output_to_variable text { report_constant $load }
                    if {![regexp {^\s*\S+\s+([01X])} $text -> value]} { error "cannot read the logic value of $name from: $text" }
                    emit reset_sink $reset async $name $level $value
                } elseif {[get_property $instance is_sequential] || [get_property $instance is_memory]} {
                    emit reset_sink $reset data $name $level -
                } elseif {![dict exists $seen $instance]} {
                    dict set seen $instance 1
                    set kind [expr {[is_buffer $instance] ? "buffer" : "logic"}]
                    set depth [expr {$kind eq "buffer" ? $level + 1 : $level}]
                    emit reset_cell $reset $kind [get_full_name $instance] [get_property $instance ref_name] $depth
                    foreach output [output_pins $instance] { lappend next [list $output $depth] }
                }
            }
        }
        set frontier $next
    }
}

# Recovery, removal and fan-out of each synchronized reset
foreach {reset synchronizer} {rst_core_n u_core_reset rst_apb_n u_apb_reset} {
    set clock_pin [get_pins $synchronizer.second*/CLK]
    set output [get_pins $synchronizer.second*/Q]
    if {[llength $clock_pin] != 1 || [llength $output] != 1} { error "$synchronizer has no single second stage" }
    emit reset $reset [get_full_name $output]

    foreach side {max min} {
        paths reset_${reset}_$side -from $clock_pin -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack

        # Checks by kind
        set roles {}
        foreach end [find_timing_paths -from $clock_pin -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            dict incr roles [$end check_role]
        }
        dict for {role count} $roles { emit reset_checks $reset $side $role $count }
    }
    reset_tree $reset $output
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

proc worst_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Sinks, buffers and levels from the clock port, then the timer's skew
# Each sink is logged with the clock gate ahead of it, or - on a free branch
proc clock_tree {clock} {
    set name [get_full_name $clock]
    set frontier [lmap source [get_property $clock sources] { list $source 0 - }]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item driver level gate
            foreach load [load_pins $driver] {
                set instance [get_property $load instance]
                if {[dict exists $seen $load]} continue
                dict set seen $load 1
                if {[is_buffer $instance]} {
                    set kind [expr {[get_property $instance is_buffer] ? "buffer" : "inverter"}]
                    emit tree_cell $name $kind [get_full_name $instance] [get_property $instance ref_name] \
                        [expr {$level + 1}] [worst_slew $load]
                    foreach output [output_pins $instance] { lappend next [list $output [expr {$level + 1}] $gate] }
                    continue
                }
                if {[get_property $instance is_clock_gate]} {
                    set kind gate
                    foreach output [output_pins $instance] {
                        lappend next [list $output [expr {$level + 1}] [get_full_name $instance]]
                    }
                } elseif {[get_property $instance is_memory] || [get_property $instance is_macro]} {
                    set kind macro
                } elseif {[get_property $instance is_sequential]} {
                    set kind register
                } else {
                    set kind other
                }
                emit sink $name $kind [get_full_name $load] $level {*}[sink_arrival $name $load] [worst_slew $load] $gate
            }
        }
        set frontier $next
    }

    # Skew
    foreach side {setup hold} {
        with_output_to_variable text { report_clock_skew -$side -clocks $clock -digits 6 }
        if {![regexp -line "^\\s*(\\S+) $side skew" $text -> skew] || ![string is double -strict $skew]} {
            error "cannot read the $side skew of $name from: $text"
        }
        emit skew $name $side $skew
    }
}

foreach clock [all_clocks] { clock_tree $clock }

# ---------------------------------------------------------------------------
# Clock gates and SRAM read paths
# ---------------------------------------------------------------------------

# Pins by their name on the cell, which escaping of the instance name leaves
# alone
proc pins_named {instance pattern} {
    set found {}
    foreach pin [get_pins -of_objects $instance] {
        if {[string match */$pattern [get_full_name $pin]]} { lappend found $pin }
    }
    return $found
}

# The enable's setup and hold check at each gate; a gate whose enable is
# constant in the mode has none
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_clock_gate]} continue
    set gate [get_full_name $instance]
    set enable [pins_named $instance GATE]
    if {[llength $enable] != 1} { error "clock gate $gate has no single GATE pin" }
    foreach side {max min} {
        set ends [find_timing_paths -to $enable -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            with_output_to_variable text { report_constant $enable }
            if {![regexp {^\s*\S+\s+([01X])} $text -> value]} { error "cannot read the logic value of $gate/GATE from: $text" }
            emit gate_check $gate $side - $value
        } else {
            set end [lindex $ends 0]
            emit gate_check $gate $side [get_property $end slack] [$end check_role]
        }
    }
}

# The worst read path of each SRAM, launch and capture latency included
set memory 0
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_memory]} continue
    set outputs [output_pins $instance]
    if {[llength $outputs] == 0} { error "SRAM [get_full_name $instance] has no output pin" }
    foreach side {max min} {
        if {![paths sram_${memory}_$side -from $outputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]} {
            error "SRAM [get_full_name $instance] launches no $side path in mode $::env(MODE)"
        }
    }
    emit sram $memory [get_full_name $instance]
    incr memory
}
if {$memory == 0} { error "the layout has no SRAM" }

emit end
close $record
file rename -force $out/session.part $out/session.tsv
