# ---------------------------------------------------------------------------
# config_125.mk    AMBD layout settings of the 125 MHz grade
# ---------------------------------------------------------------------------

# Release 2.1's settings, with the grade's differences below
GRADE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
include $(GRADE_FLOW_DIR)/config.mk

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Every SRAM clock pin hangs on a trunk of its own from the port, laid once
# the register tree stands (AMBD Design Specification, section 14.3). Each
# soft-bit SRAM is clocked 0.8 to 0.9 ns before the mean arrival at its
# capture registers, 0.1 ns more than on the register tree for the common
# path that its reads no longer share, the survivor and FIFO SRAMs 0.3 to
# 0.4 ns. Repeaters stand 800 um apart, where 250 to 600 um came later at
# the far group.
export PRE_CTS_TCL             = $(AMBD_DIR)/flow/sram_park.tcl
export SRAM_TRUNK_CLOCK        = clk_core
export SRAM_TRUNK_STEP         = 800
export SRAM_TRUNK_GROUP        = 500
export SRAM_TRUNK_BUFFER       = sg13g2_buf_16
export SRAM_TRUNK_LEAF         = sg13g2_buf_4
export SRAM_TRUNK_LEAD_PS      = 300
export SRAM_TRUNK_WINDOW_PS    = 100
export SRAM_TRUNK_DELAY_CELLS  = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
export SRAM_EARLY_LAUNCH_PS    = 800
export SRAM_EARLY_LAUNCH_CELLS = u_softbuf.u_sram*.u_macro

# A clock gate's driver is at least a buf_4
export GATE_DRIVER_CELL = sg13g2_buf_4
