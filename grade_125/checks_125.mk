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
	$(MAKE) --no-print-directory own-checks-set OWN_CHECKS="$(GRADE_OWN_CHECKS)" $(GRADE_CHECK_VARS)

# ---------------------------------------------------------------------------
# SRAM clock trunk
# ---------------------------------------------------------------------------

# The grade's SRAMs hang on a trunk of their own, so the capture-gate levels
# of sram-branch do not apply to it. Each SRAM must be clocked from its own
# leaf, through trunk cells alone from the port, and lead its capture
# registers: the soft-bit SRAMs by 0.65 ns, 0.05 ns under the far group's
# least lead of run R50, the rest by no less than nothing (AMBD Design
# Specification, section 14.3).
TRUNK_CHECK_DIR = $(GRADE_DIR)/checks/trunk
trunk_check = LIB_FILES="$(CORNER_LIBS_slow)" LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(GRADE_LAYOUT)/ambd.def \
  SPEF_FILE=$(GRADE_DIR)/timing/ambd_slow.spef MODE_SDC=$(GRADE_SDC)func.sdc CLOCK_PORT=clk_core \
  LEAD_MIN=0.0 LEAD_MIN_SOFTBIT=0.65 REPORT_FILE=$(1) $(2) \
  openroad -no_init -exit scripts/sram_trunk_check.tcl > $(1:.txt=.log) 2>&1

GRADE_OWN_CHECKS = $(filter-out sram-branch sram-branch-fault,$(LAYOUT_CHECKS)) sram-trunk sram-trunk-fault \
                   $(READ_LAST_CHECKS) $(CANDIDATE_BANK_CHECKS)

.PHONY: sram-trunk sram-trunk-fault

sram-trunk:
	@mkdir -p $(TRUNK_CHECK_DIR)
	@rm -f $(TRUNK_CHECK_DIR)/trunk.txt
	@$(call trunk_check,$(TRUNK_CHECK_DIR)/trunk.txt); status=$$?; \
	if [ ! -s $(TRUNK_CHECK_DIR)/trunk.txt ]; then \
	  tail -5 $(TRUNK_CHECK_DIR)/trunk.log; echo "sram-trunk: no figures"; exit 1; \
	fi; \
	cat $(TRUNK_CHECK_DIR)/trunk.txt; \
	test $$status -eq 0 && grep -q '^sram-trunk: PASS' $(TRUNK_CHECK_DIR)/trunk.txt

# The same layout with soft-bit SRAM 0's memory-test clock pin on a
# register's clock net must fail
sram-trunk-fault:
	@mkdir -p $(TRUNK_CHECK_DIR)
	@rm -f $(TRUNK_CHECK_DIR)/fault.txt
	@if $(call trunk_check,$(TRUNK_CHECK_DIR)/fault.txt,FAULT_SRAM=u_softbuf.u_sram0.u_macro); then \
	  cat $(TRUNK_CHECK_DIR)/fault.txt; echo "sram-trunk-fault: the moved pin passed the check"; exit 1; \
	elif ! grep -q 'u_softbuf.u_sram0.u_macro has its clock pins on 2 nets' $(TRUNK_CHECK_DIR)/fault.txt 2>/dev/null; then \
	  tail -5 $(TRUNK_CHECK_DIR)/fault.log; echo "sram-trunk-fault: the check stopped before measuring"; exit 1; \
	else \
	  grep FAIL $(TRUNK_CHECK_DIR)/fault.txt; \
	  echo "sram-trunk-fault: the moved pin failed the check, as it must"; \
	fi
