# ---------------------------------------------------------------------------
# eqcheck.tcl    Equivalence of a gate netlist with the RTL
# ---------------------------------------------------------------------------
# tclsh tools/eqcheck.tcl NETLIST STAGES WORK [scan], from the project root.
# The exit code is the checker's own, and only 0 is a pass.

lassign $argv netlist stages work scan
set scan [expr {$scan eq "scan"}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set package rtl/ambd_derate_pkg.sv
set sources [list $package {*}[lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] $package]]

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The checker refuses paths through a link (build is one) and inputs in its
# own folder, so it runs in the resolved folder with copies one level down.
file mkdir $work
set work [file dirname [file normalize $work/job.yaml]]
file delete -force $work/in
file mkdir $work/in
file copy $stages $work/in/stages

# Scan outputs exist only once the chains are stitched, so a stitched
# netlist is compared with them taken off both sides and scan_en held at 0.
set file [open $netlist]
set text [read $file]
close $file
if {$scan} {
  set header_end [string first ");" $text]
  set header [string range $text 0 $header_end]
  regsub {,\s*scan_out\s*\)} $header ")" header
  regsub {\mscan_out\s*,\s*} $header "" header
  set text $header[string range $text [expr {$header_end + 1}] end]
  regsub {\moutput\s+(\[7:0\]\s+scan_out\s*;)} $text {wire \1} text
}
set file [open $work/in/ambd.v w]
puts -nonewline $file $text
close $file

set reference {}
if {$scan} {
  lappend reference --remove-port scan_out
}
foreach library $libraries {
  lappend reference --lib $library
}
exec gatesyn ref --top ambd {*}$reference --threads 4 \
    --findings $work/in/findings.txt -o $work/in/ref.v {*}$sources 2>@stderr

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# Both clocks count, so the glitch rule is off; crossings are left to the
# sign-off crossing check. Registers are matched freely because unread bits
# and complemented resets differ from the RTL by name and polarity.
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/ambd.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'ambd'"
puts $job "verilog_design2_top: 'ambd'"
puts $job "liberty_files:"
foreach library $libraries {
  puts $job "  - '$library'"
}
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_apb'\]"
puts $job "control_rule: 'off'"
if {$scan} {
  puts $job "constants: {scan_en: 0}"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$status == 0} {
  exit 0
}
set code [dict get $options -errorcode]
if {[lindex $code 0] eq "CHILDSTATUS"} {
  exit [lindex $code 2]
}
puts stderr $message
exit 5
