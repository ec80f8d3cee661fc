# ---------------------------------------------------------------------------
# handoff_125.mk    Hand-off views of the 125 MHz grade
# ---------------------------------------------------------------------------

GRADE_RUN             ?= $(BUILD)/signoff/ambd_125
GRADE_HANDOFF         ?= $(BUILD)/handoff_125
GRADE_HANDOFF_SCRATCH ?= $(GRADE_DIR)/handoff-work
GRADE_HANDOFF_CHECK   ?= $(GRADE_DIR)/checks/handoff

# The grade's layout, its own sign-off run and its mode constraints
GRADE_HANDOFF_VARS = LAYOUT_DIR=$(GRADE_LAYOUT) SIGNOFF_RUN=$(GRADE_RUN) SDC_PREFIX=$(GRADE_SDC) \
                     HANDOFF_DIR=$(GRADE_HANDOFF) HANDOFF_SCRATCH=$(GRADE_HANDOFF_SCRATCH) \
                     HANDOFF_CHECK=$(GRADE_HANDOFF_CHECK) HANDOFF_GRADE="125 MHz grade"

.PHONY: handoff-all-125

handoff-all-125:
	$(MAKE) --no-print-directory handoff check-handoff $(GRADE_HANDOFF_VARS)
