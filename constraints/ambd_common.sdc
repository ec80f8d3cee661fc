# ---------------------------------------------------------------------------
# ambd_common.sdc    Clocks, port budgets and crossings for every mode
# ---------------------------------------------------------------------------
# The mode's file sets core_period, apb_period, scan_timed and its case
# analysis before it sources this file.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period $apb_period  [get_ports clk_apb]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_apb]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_apb}]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]

# Budgets count from the mean clock arrival at the registers
set core_mean [at_mean_arrival clk_core]
set apb_mean  [at_mean_arrival clk_apb]

# ---------------------------------------------------------------------------
# Soft-bit port, clk_core
# ---------------------------------------------------------------------------

# The demapper drives sb_* straight from its equalizer and samples sb_ready
# without a flop, so 5.65 ns of each cycle lie outside in both directions.
set sb_inputs  [get_ports {sb_valid sb_data* sb_first sb_last}]
set sb_outputs [get_ports sb_ready]

set_input_delay  {*}$core_mean -max 5.65 $sb_inputs
set_input_delay  {*}$core_mean -min 0.00 $sb_inputs
set_output_delay {*}$core_mean -max 5.65 $sb_outputs
set_output_delay {*}$core_mean -min 0.00 $sb_outputs

# ---------------------------------------------------------------------------
# Result port, clk_core
# ---------------------------------------------------------------------------

set res_inputs  [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data*}]

set_input_delay  {*}$core_mean -max 3.90 $res_inputs
set_input_delay  {*}$core_mean -min 0.00 $res_inputs
set_output_delay {*}$core_mean -max 3.90 $res_outputs
set_output_delay {*}$core_mean -min 0.00 $res_outputs

# ---------------------------------------------------------------------------
# APB port, clk_apb
# ---------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_mean  -max 8.00 $apb_inputs
set_input_delay  {*}$apb_mean  -min 0.00 $apb_inputs
set_output_delay {*}$apb_mean  -max 8.00 $apb_outputs
set_output_delay {*}$apb_mean  -min 0.00 $apb_outputs

# ---------------------------------------------------------------------------
# Memory test status, clk_core
# ---------------------------------------------------------------------------

# No budget is specified for the test status, so half a period lies outside
set mbist_outputs [get_ports {mbist_done mbist_fail}]

set_output_delay {*}$core_mean -max [expr {$core_period / 2}] $mbist_outputs
set_output_delay {*}$core_mean -min 0.00                      $mbist_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_in   [get_ports {scan_in[7]}]
set apb_scan_out  [get_ports {scan_out[7]}]

# No tester budget is specified, so a quarter of the period lies outside
set_input_delay  {*}$core_mean -max [expr {$core_period / 4}] $core_scan_in
set_input_delay  {*}$core_mean -min 0.00                      $core_scan_in
set_output_delay {*}$core_mean -max [expr {$core_period / 4}] $core_scan_out
set_output_delay {*}$core_mean -min 0.00                      $core_scan_out
set_input_delay  {*}$apb_mean  -max [expr {$apb_period / 4}]  $apb_scan_in
set_input_delay  {*}$apb_mean  -min 0.00                      $apb_scan_in
set_output_delay {*}$apb_mean  -max [expr {$apb_period / 4}]  $apb_scan_out
set_output_delay {*}$apb_mean  -min 0.00                      $apb_scan_out

if {!$scan_timed} {
  # Outside shift the tester neither drives scan_in nor strobes scan_out,
  # and scan_in reaches only scan data pins, which scan_en at 0 deselects.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to   [get_ports scan_out*]
}

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# One functional core period bounds every asynchronous arrival and crossing.
# The input delays only name a clock, and the bound replaces them. A speed
# grade's mode file sets its own functional period here before this file.
if {![info exists crossing_delay]} {
  set crossing_delay 8.70
}

set_input_delay -clock clk_core 0.00 [get_ports {rst_core_n mbist_start}]
set_input_delay -clock clk_apb  0.00 [get_ports rst_apb_n]

# The core reset is asserted at once and released through its synchronizer
set_max_delay  $crossing_delay -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold                                 -from [get_ports rst_core_n]

# The APB reset is asserted at once and released through its synchronizer
set_max_delay  $crossing_delay -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold                                 -from [get_ports rst_apb_n]

# The memory test start enters a two-stage synchronizer on clk_core
set_max_delay  $crossing_delay -ignore_clock_latency -from [get_ports mbist_start]
set_false_path -hold                                 -from [get_ports mbist_start]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

set sync_inputs [get_pins  {u_cdc.*.first*/D u_tac.*.first*/D}]
set config_hold [get_cells u_cdc.cfg_hold_apb*]
set status_hold [get_cells u_cdc.status_hold_core*]

# Every request, acknowledge and status bit between the clocks enters the
# first stage of a two-stage synchronizer. The bound keeps the wire short,
# so the first stage gets most of its period to settle.
set_max_delay  $crossing_delay -ignore_clock_latency -to $sync_inputs
set_false_path -hold                                 -to $sync_inputs

# The configuration holding register loads only while no transfer is in
# flight, and the core captures it a synchronized request later, so the
# word is stable at least one core period before it is sampled.
set_max_delay  $crossing_delay -ignore_clock_latency -from $config_hold -to [get_clocks clk_core]
set_false_path -hold                                 -from $config_hold -to [get_clocks clk_core]

# The status holding register is qualified in the same way towards clk_apb
set_max_delay  $crossing_delay -ignore_clock_latency -from $status_hold -to [get_clocks clk_apb]
set_false_path -hold                                 -from $status_hold -to [get_clocks clk_apb]
