# ---------------------------------------------------------------------------
# handoff_corners.tcl    Port timing of the three timing views
# ---------------------------------------------------------------------------

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners file $::env(LIB_FILES) { read_liberty -corner $corner $file }

# Wrapper with one register output and one register input
set wrapper [file join $::env(WORK_DIR) ambd_ports.v]
set stream [open $wrapper w]
puts $stream "module ambd_ports (clk_core, res_ready, res_valid);
  input clk_core, res_ready;
  output res_valid;
  ambd u_ambd (.clk_core(clk_core), .res_ready(res_ready), .res_valid(res_valid));
endmodule"
close $stream
read_verilog $wrapper
link_design ambd_ports

# The clock is propagated, so the views' clock tree delays are not added back
set period $::env(CORE_PERIOD)
if {![string is double -strict $period] || $period <= 0} {
    error "no functional core period given (CORE_PERIOD '$period')"
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay  0.0 -clock clk_core [get_ports res_ready]
set_output_delay 0.0 -clock clk_core [get_ports res_valid]
set_input_transition 0.10 [all_inputs]
set_load 0.010 [get_ports res_valid]

# Clock-to-output and checks
proc ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }
foreach corner $corners {
    # A search frees the path ends of the one before
    foreach side {max min} {
        set output [lindex [find_timing_paths -to [get_ports res_valid] -corner $corner -path_delay $side] 0]
        dict set times $corner $side output [ns [$output data_arrival_time]]
        set input [lindex [find_timing_paths -to [get_pins u_ambd/res_ready] -corner $corner -path_delay $side] 0]
        dict set times $corner $side input [ns [$input margin]]
    }
    puts [format "corners: %-4s res_valid clock-to-output %s ns late, %s ns early; res_ready setup %s ns, hold %s ns" \
              $corner [dict get $times $corner max output] [dict get $times $corner min output] \
              [dict get $times $corner max input] [dict get $times $corner min input]]
}

# A fast view with the slow clock-to-output hides hold misses at the top
foreach side {max min} {
    if {[dict get $times fast $side output] >= [dict get $times slow $side output]} {
        error "the fast view's clock-to-output ($side) is not below the slow view's"
    }
}
