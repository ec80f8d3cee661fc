# ---------------------------------------------------------------------------
# ambd_125.toml    Sign-off configuration of the 125 MHz grade
# ---------------------------------------------------------------------------

include = "signoff/ambd_125.limits.toml"
design  = "grade_125/design.json"
patience = 3

# The grade's RTL and testbench are revision 2.1's patched copy under
# build/revision_2_1; its synthesis and layout at 8.00 ns are its own,
# under build/ambd_125.
[vars]
layout = "build/ambd_125/final/ambd.def"
stream = "build/ambd_125/final/ambd.gds"

[files]
synth = "build/ambd_125/synth/ambd.v"
def   = "$layout"
gds   = "$stream"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ambd_125_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ambd_125_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ambd_125_mbist.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Power feed points
# ---------------------------------------------------------------------------

# Five TopMetal2 taps a rail from the chip grid, three north and two south,
# at the frozen outline (die 2142.24 x 1364.58 um); written by the floorplan
# script into build/flow/power_sources.toml and copied here.
[power]
sources.VDD = [["TopMetal2", 369.600, 1357.080], ["TopMetal2", 1069.600, 1357.080], ["TopMetal2", 1769.600, 1357.080], ["TopMetal2", 519.600, 7.500], ["TopMetal2", 1619.600, 7.500]]
sources.VSS = [["TopMetal2", 344.600, 1357.080], ["TopMetal2", 1094.600, 1357.080], ["TopMetal2", 1794.600, 1357.080], ["TopMetal2", 544.600, 7.500], ["TopMetal2", 1594.600, 7.500]]

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The design has over 10,000 cells, so the kit's extra rules are left out as
# at a release.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Port budgets outside the functional mode
# ---------------------------------------------------------------------------

# The functional budgets hold in the test modes too, where the same SDC
# environment is read.
[[timing.port]]
name      = "sb_*"
modes     = ["shift", "mbist"]
input_ns  = [0.0, 5.65]
output_ns = [0.0, 5.65]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "res_*"
modes     = ["shift", "mbist"]
input_ns  = [0.0, 3.90]
output_ns = [0.0, 3.90]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift", "mbist"]
input_ns  = [0.0, 8.00]
output_ns = [0.0, 8.00]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Test status is read by the tester half a core period after the edge
[[timing.port]]
name       = "mbist_*"
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# Scan data leaves three quarters of the shift period inside
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# Clocks, resets and static test pins
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the interface ignores the byte address bits"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_core_n"]
to     = ["u_core_reset.first", "u_core_reset.second"]
reason = "the core reset is asserted at once and released by its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_apb_n"]
to     = ["u_apb_reset.first", "u_apb_reset.second"]
reason = "the APB reset is asserted at once and released by its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
to     = ["u_tac.u_start_sync.first"]
reason = "tester pin, asynchronous to clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.apb_cfg_busy", "u_cdc.cfg_ack_apb", "u_cdc.cfg_req_core", "u_cdc.core_cfg_valid", "u_cdc.status_ack_core", "u_cdc.status_req_apb"]
reason = "request and acknowledge levels of the four-phase configuration and status transfers"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cfg_hold_apb"]
to     = ["u_cdc.core_id_enable", "u_cdc.core_id_value", "u_cdc.core_region"]
reason = "the holding register changes only while no transfer is in flight; the core captures it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_hold_core"]
to     = ["u_cdc.apb_dropped", "u_cdc.apb_hits", "u_cdc.apb_subframes"]
reason = "the status holding register changes only while no transfer is in flight; the APB side captures it on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Frozen outline
# ---------------------------------------------------------------------------

# Die and core as frozen at RTL freeze (commit 2752f8d), the outline of
# releases 2.0 and 2.1
[[goal]]
figure = "die_width_um"
min    = 2142.23
max    = 2142.25

[[goal]]
figure = "die_height_um"
min    = 1364.57
max    = 1364.59

[[goal]]
figure = "core_width_um"
min    = 2123.03
max    = 2123.05

[[goal]]
figure = "core_height_um"
min    = 1326.77
max    = 1326.79

# ---------------------------------------------------------------------------
# Goals kept from revision 2.0
# ---------------------------------------------------------------------------

# Revision 2.0's goals. The grade's layout of run R47 met the setup
# margin at 8.00 ns with +0.609 ns.

# Setup margin kept over the bar for the SRAM read paths
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.50

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min    = 0.50

# Hold at the fast corner in every mode
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.08

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.08

[[goal]]
figure = "hold_slack_mbist_fast_1p32V_m40C_ns"
min    = 0.08

# Power-virus window power, no higher than release 1.1's at 115 MHz
[[goal]]
figure = "power_mw"
max    = 60.0

# Cell area with the spare cells, no larger than the layout of run R8
[[goal]]
figure = "cell_area_um2"
max    = 610805

# Skew of the core clock's registers
[[goal]]
figure = "clock_skew_ns"
max    = 0.15
