# ---------------------------------------------------------------------------
# synth.tcl    Synthesis of ambd at the slow corner
# ---------------------------------------------------------------------------
# Run from the project root: gatesyn tools/synth.tcl [sources]
# A speed grade names its constraints and result folder in SYNTH_SDC and
# SYNTH_OUT.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out build/synth
if {[info exists ::env(SYNTH_OUT)]} {
  set out $::env(SYNTH_OUT)
}
file mkdir $out

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Cells first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Clock gates come only from the RTL, scan flops from scan insertion, and
# hold cells from layout repair. The design has no latch and no three-state net.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dfrbp_2
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

if {[llength $argv]} {
  set sources $argv
} else {
  set package rtl/ambd_derate_pkg.sv
  set sources [list $package {*}[lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] $package]]
}
read_rtl -top ambd {*}$sources

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Every register of the RTL keeps its cell and its polarity, so that the
# sign-off RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set sdc constraints/ambd_flow.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also one whose enable is constant
set clock_gates [get_cells -quiet *.u_cell]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                  > $out/results.txt
report_estimate -path_count 4   > $out/estimate.txt
report_checks -path_count 20    > $out/paths.txt
report_cell_usage               > $out/cells.txt
write_netlist $out/ambd.v
