# ---------------------------------------------------------------------------
# post_cts.tcl    Constraints behind the tree, then timing repair
# ---------------------------------------------------------------------------

# Corner parasitics for the repair, once the tree is built
source [file join [file dirname [info script]] rc_corners.tcl]

# The stock flow keeps the constraints as written before the tree, with
# ideal port budgets. 1_2_yosys.sdc is the untouched copy of the SDC, read
# again here in its branch for a built tree.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
foreach clock [all_clocks] {
  if { [llength [get_property $clock sources]] > 0 } {
    set_propagated_clock $clock
  }
}

source [file join [file dirname [info script]] sram_trunk.tcl]

source [file join [file dirname [info script]] gate_balance.tcl]
source [file join [file dirname [info script]] clock_spread.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
