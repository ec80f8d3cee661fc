# ---------------------------------------------------------------------------
# ambd_125_shift.sdc    Scan shift mode constraints, 125 MHz grade
# ---------------------------------------------------------------------------

set core_period    40.0
set apb_period     40.0
set scan_timed     1
set crossing_delay 8.00

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

set_case_analysis 1 [get_ports test_mode]    ;# reset synchronizers bypassed, as in every scan pattern
set_case_analysis 1 [get_ports scan_en]      ;# every flop loads its scan input, clock gates are open
set_case_analysis 0 [get_ports mbist_mode]   ;# memory test idle
set_case_analysis 1 [get_ports rst_core_n]   ;# the tester holds both resets released during shift
set_case_analysis 1 [get_ports rst_apb_n]    ;# the tester holds both resets released during shift

source constraints/ambd_common.sdc
