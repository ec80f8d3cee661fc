# ---------------------------------------------------------------------------
# checks_125.mk    Own checks of the 125 MHz grade's layout
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Idle power bound
# ---------------------------------------------------------------------------

# The bound at 115 MHz is a third of release 1.1's idle power of 33.513 mW
# (run R12), 11.171 mW. Idle power is the clock's dynamic power in the tree
# and in the register clock pins (leakage was 0.016 mW of R12's figure), so
# the bound is scaled with the core clock to 11.171 x 125 / 115 = 12.143 mW.
GRADE_IDLE_MW := 12.143

# ---------------------------------------------------------------------------
# Layout, copy and folders
# ---------------------------------------------------------------------------

# The grade's layout and timing with revision 2.1's patched copy, the grade's
# constraints and benches at 8.00 ns, and folders of its own
GRADE_CHECK_VARS = LAYOUT_DIR=$(GRADE_LAYOUT) FINAL_DEF=$(GRADE_LAYOUT)/ambd.def TIMING_DIR=$(GRADE_DIR)/timing \
                   CHECK_RTL=$(REV_DIR)/rtl READ_LAST_RTL=$(REV_DIR)/rtl CANDIDATE_BANK_RTL=$(REV_DIR)/rtl \
                   CHECK_DESIGN=$(GRADE_DESIGN) \
                   SDC_PREFIX=$(GRADE_SDC) BENCH_CORE_PERIOD=8.00 \
                   CHECK_DIR=$(GRADE_DIR)/checks CHECK_SCRATCH=$(GRADE_DIR)/checks-work \
                   POWER_DIR=$(GRADE_DIR)/power_idle POWER_SCRATCH=$(GRADE_DIR)/power-work POWER_NAME=ambd_125 \
                   IDLE_TARGET_MW=$(GRADE_IDLE_MW) \
                   SIGNOFF_RUN=$(BUILD)/signoff/ambd_125 IR_DIR=$(GRADE_DIR)/ir IR_SCRATCH=$(GRADE_DIR)/ir-work \
                   RECORD_DIR=$(GRADE_DIR)/records/timing RECORD_SCRATCH=$(GRADE_DIR)/record-work/timing \
                   HANDOFF_DIR=$(GRADE_HANDOFF) HANDOFF_SCRATCH=$(GRADE_HANDOFF_SCRATCH) \
                   HANDOFF_CHECK=$(GRADE_HANDOFF_CHECK)

.PHONY: own-checks-125

own-checks-125: $(REV_STAMP)
	$(MAKE) --no-print-directory own-checks-set OWN_CHECKS="$(LAYOUT_CHECKS) $(READ_LAST_CHECKS) $(CANDIDATE_BANK_CHECKS)" $(GRADE_CHECK_VARS)
