# ---------------------------------------------------------------------------
# ambd_125_mbist.sdc    Memory test mode constraints, 125 MHz grade
# ---------------------------------------------------------------------------

set core_period    8.00
set apb_period     20.0
set scan_timed     0
set crossing_delay 8.00

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]    ;# resets pass through their synchronizers
set_case_analysis 0 [get_ports scan_en]      ;# flops load functional data, clock gates follow their enables
set_case_analysis 1 [get_ports mbist_mode]   ;# memories run on their test ports at full speed

source constraints/ambd_common.sdc
