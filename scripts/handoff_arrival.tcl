# ---------------------------------------------------------------------------
# handoff_arrival.tcl    Mode constraints with the clock arrival written in
# ---------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# Mode constraints, read as the sign-off reads them
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The budgets asked for arrivals before the loads were set, and the timer
# keeps the nets it reduced then, so the parasitics are read again
read_spef $::env(SPEF_FILE)

# ---------------------------------------------------------------------------
# Port delays against the plain clock
# ---------------------------------------------------------------------------

set corner   $::env(CORNER)
set stream   [open $::env(IN_SDC)]
set lines    [split [string trimright [read $stream]] \n]
close $stream
set output   [file tail $::env(OUT_SDC)]
set rewritten 0
set previous ""
set result   {}

foreach line $lines {
    # Banner of the mode file, with a speed grade's name kept last
    if {[llength $result] == 1 && [regexp {^# ambd_\w+\.sdc\s+([^,]*)(.*)$} $line -> title grade]} {
        set line "# $output    $title at the $corner corner$grade"
    }

    # Arrival procedures and their calls
    if {$line eq "source $::env(ARRIVAL_TCL)"} continue
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> name clock]} {
        dict set arrival $name $clock [format %.3f [mean_clock_arrival $clock]]
        while {[string match "#*" [lindex $result end]]} { set result [lrange $result 0 end-1] }
        continue
    }

    if {[regexp {^(set_(?:in|out)put_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(.*\S)\s+(\$\w+)$} $line \
             -> command name side budget ports]} {
        lassign [dict get $arrival $name] clock mean
        if {$clock ne $previous} {
            if {[lindex $result end] ne "" && ![string match "#*" [lindex $result end]]} { lappend result "" }
            lappend result "# Port budgets count from the mean clock arrival at the registers, $mean ns for"
            lappend result "# $clock at the $corner corner, added to input and taken from output delays"
        }
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set delay [format %.3f [expr {[uplevel #0 [list subst $budget]] + $sign * $mean}]]
        set line [format {%-16s -clock %-8s -%s %-6s %s} $command $clock $side $delay $ports]
        set previous $clock
        incr rewritten
    } else {
        set previous ""
    }

    # One blank line between groups
    if {$line eq "" && [lindex $result end] eq ""} continue
    lappend result $line
}

set text [join $result \n]
if {!$rewritten || [regexp -line {^source |at_mean_arrival|\{\*\}\$} $text]} {
    error "$::env(IN_SDC) has port delays or arrival calls that were not rewritten"
}
set stream [open $::env(OUT_SDC) w]
puts $stream $text
close $stream
puts [format "arrival: %s %s %s" $output $rewritten [join [dict values $arrival]]]
