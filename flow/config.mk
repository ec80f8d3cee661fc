# ---------------------------------------------------------------------------
# config.mk    AMBD layout settings for the flow
# ---------------------------------------------------------------------------

export DESIGN_NAME     = ambd
export DESIGN_NICKNAME = ambd
export PLATFORM        = ihp-sg13g2

AMBD_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export NUM_CORES = 8
export OR_SEED   = 1

# ---------------------------------------------------------------------------
# Netlist, constraints and macros
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(AMBD_DIR)/build/synth/ambd.v
export SDC_FILE            ?= $(AMBD_DIR)/constraints/ambd_flow.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, derived by floorplan.py from the netlist
FLOORPLAN_MK ?= $(AMBD_DIR)/build/flow/floorplan.mk
include $(FLOORPLAN_MK)

export MAKE_TRACKS         = $(AMBD_DIR)/flow/tracks.tcl
export FASTROUTE_TCL       = $(AMBD_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# The pins are placed with the floorplan. The platform would load its pad
# views for a footprint script, which this block has none of.
export FOOTPRINT_TCL         = $(AMBD_DIR)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

export POST_FLOORPLAN_TCL  = $(AMBD_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(AMBD_DIR)/flow/macro_place.tcl

# Every SRAM is placed by script with its own halo blockage, so the macro
# placer is left nothing to place and adds no halo of its own
export MACRO_PLACE_HALO    = 0 0
export TAPCELL_TCL         = $(AMBD_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(AMBD_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(AMBD_DIR)/flow/power_taps.tcl

# ---------------------------------------------------------------------------
# Parasitic estimates
# ---------------------------------------------------------------------------

# Each stage that estimates wires sets the corners' capacitance and the
# technology LEF's cut resistances after the platform's RC script.
include $(AMBD_DIR)/flow/timing.mk
export CAP_SCALE_slow CAP_SCALE_fast
# The clock tree is the exception: built on these values, its leaves drive
# four or five sinks in place of eight, and it takes 1,394 buffers in place
# of 767. It is built on the platform's values, and the repair behind it
# (post_cts.tcl) sets these again.
export PRE_RESIZE_TCL       = $(AMBD_DIR)/flow/rc_corners.tcl
export PRE_GLOBAL_ROUTE_TCL = $(AMBD_DIR)/flow/pre_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(AMBD_DIR)/flow/rc_corners.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(AMBD_DIR)/flow/scan_stitch.tcl

# The core reset gets its own buffer tree once the cells have places, and
# the spare bank follows the placement repair, which would merge its ties
export POST_GLOBAL_PLACE_TCL = $(AMBD_DIR)/flow/reset_tree.tcl
export POST_RESIZE_TCL       = $(AMBD_DIR)/flow/spares.tcl

# Metal5 straps over the add-compare-select array, the traceback and the
# configuration crossing, the logic hot spots of the drop map, where
# their registers were placed. A VDD and a VSS strap every fourth row, each
# with a rail stack every 10 um between the TopMetal1 straps. A strap that
# ends within 40 um of an SRAM halo runs on to it, and in and beside these
# regions every rail that ends at an SRAM halo gets a strap from the last
# TopMetal1 stack of its net to the halo. Within 120 um of each supply tap
# every rail gets a strap.
export POST_DETAIL_PLACE_TCL = $(AMBD_DIR)/flow/unit_straps.tcl
export STRAP_UNITS           = u_decoder.u_acs.* u_decoder.u_traceback.* u_cdc.*
export STRAP_MARGIN          = 20
export STRAP_PITCH           = 15.12
export STRAP_WIDTH           = 1.6
export STRAP_VIA_STEP        = 10
export STRAP_REACH           = 40
export STRAP_TAP_REACH       = 120

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree is built with ideal port budgets. Timing is repaired in the hook,
# once the constraints have been read again with the tree in place.
export CTS_CLUSTER_SIZE       = 8

# At most four clock-tree cells in a 50 um tile, fixed once spread
# (flow/clock_spread.tcl)
export CLOCK_TILE       = 50
export CLOCK_TILE_LIMIT = 4
# Gates that capture an SRAM's read data join that SRAM's branch at most
# three levels above its leaf, or else the SRAM's clock pins join the
# gate's net or one above it; gated branches later than the free registers
# by over 20 ps take their clock a net higher, and earlier ones get delay
# cells ahead of their gate (flow/gate_balance.tcl)
export GATE_BALANCE_PS  = 20
export GATE_DELAY_CELL  = sg13g2_buf_1
export GATE_CLIMB_LEVELS = 3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(AMBD_DIR)/flow/post_cts.tcl

# SRAM inputs need hold margin at the fast corner (flow/timing.mk)
export HOLD_SLACK_MARGIN

# Setup target of the repair at global route (flow/pre_global_route.tcl)
export GRT_SETUP_MARGIN = -0.3

# ---------------------------------------------------------------------------
# Routing and finishing
# ---------------------------------------------------------------------------

# Decaps go into the hot regions before detailed routing (flow/decaps.tcl).
# The fill after routing is filler cells only, so that decaps stand where
# they were put on purpose.
export PRE_DETAIL_ROUTE_TCL = $(AMBD_DIR)/flow/decaps.tcl
export DECAP_GAP            = 1
export DECAP_CLOCK_REACH    = 10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL   = 1
