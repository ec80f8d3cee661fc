# ---------------------------------------------------------------------------
# config_125.mk    AMBD layout settings of the 125 MHz grade
# ---------------------------------------------------------------------------

# Release 2.1's settings, with the grade's differences below
GRADE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
include $(GRADE_FLOW_DIR)/config.mk

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Each soft-bit SRAM is clocked 0.7 ns before the mean arrival at its
# capture registers, all its clock pins on one net, at most three nets
# above its leaf (AMBD Design Specification, section 14.3). The soft-bit
# read paths need it at 8.00 ns and their input paths keep over 1 ns. The
# survivor and FIFO SRAMs are about 1 ns faster and stay as steps 1 to 5
# leave them.
export SRAM_EARLY_LAUNCH_PS    = 700
export SRAM_EARLY_LAUNCH_CELLS = u_softbuf.u_sram*.u_macro
