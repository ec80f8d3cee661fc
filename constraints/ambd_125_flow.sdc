# ---------------------------------------------------------------------------
# ambd_125_flow.sdc    Synthesis and layout constraints, 125 MHz grade
# ---------------------------------------------------------------------------

set core_period    8.00
set apb_period     20.0
set scan_timed     1
set crossing_delay 8.00

source constraints/ambd_common.sdc

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

# The test pins are left free, so that scan and memory test paths are timed
# and repaired beside the functional ones at the functional periods. They are
# static in every mode, and sign-off holds them by case analysis.
set_input_delay -clock clk_core 0.00 [get_ports {test_mode scan_en mbist_mode}]
set_false_path -from [get_ports {test_mode scan_en mbist_mode}]
