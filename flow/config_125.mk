# ---------------------------------------------------------------------------
# config_125.mk    AMBD layout settings of the 125 MHz grade
# ---------------------------------------------------------------------------

# Release 2.1's settings, with the grade's differences below
GRADE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
include $(GRADE_FLOW_DIR)/config.mk

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Every SRAM is clocked 0.5 ns before the mean arrival at its capture
# registers (AMBD Design Specification, section 12.3). The soft-bit read
# paths need it at 8.00 ns, and their input paths keep over 1.1 ns.
export SRAM_EARLY_LAUNCH_PS = 500
