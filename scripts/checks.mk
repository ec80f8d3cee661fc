# ---------------------------------------------------------------------------
# checks.mk    TopMetal2 spacing and the own checks together
# ---------------------------------------------------------------------------

CHECK_DIR     ?= build/checks
CHECK_SCRATCH ?= $(BUILD)/checks-work
LAYOUT_DIR    ?= build/final
PYTHON_EXE    ?= /opt/eda/bin/python3

TM2_GDS   = $(LAYOUT_DIR)/ambd.gds

# made when missing, never remade here
GDS_IF_MISSING = $(if $(wildcard $(TM2_GDS)),,$(TM2_GDS))
TM2_CHECK = $(PYTHON_EXE) scripts/check_tm2.py

# Checks of one layout, release 2.0's unless the caller names another
LAYOUT_CHECKS = check-scan check-scan-fault check-xprop check-xprop-fault check-tm2 check-tm2-fault \
                reset-tree reset-tree-fault power-idle power-idle-fault sram-branch sram-branch-fault \
                mutant-skid mutant-skid-fault mutant-gates mutant-gates-fault

# Checks that compare the two released layouts
RELEASE_CHECKS = gds-layers gds-layers-fault release-digests release-digests-fault

OWN_CHECKS ?= $(LAYOUT_CHECKS)

# Mode constraints of the layout under check, release 2.0's and 2.1's unless
# a grade names its own
SDC_PREFIX ?= constraints/ambd_

# Core period of the X and idle benches, passed to the simulator as a
# parameter of each bench. A grade with another period gives it here.
BENCH_CORE_PERIOD ?= 8.70

# Each bench prints the period of its core clock as it ran, which must be
# the one asked for
BENCH_PERIOD_LINE = CORE PERIOD $(shell printf '%.3f' $(BENCH_CORE_PERIOD)) ns
bench_period = grep -qx '$(BENCH_PERIOD_LINE)' $(1) || { grep '^CORE PERIOD' $(1); \
  echo "$(1): the bench did not run at the core period asked for, $(BENCH_CORE_PERIOD) ns"; exit 1; }

.PHONY: check-tm2 check-tm2-fault reset-tree reset-tree-fault sram-branch sram-branch-fault own-checks-set \
        mutants-left mutant-skid mutant-skid-fault mutant-gates mutant-gates-fault gds-layers gds-layers-fault \
        release-digests release-digests-fault

# ---------------------------------------------------------------------------
# TopMetal2 wide-line spacing
# ---------------------------------------------------------------------------

check-tm2: $(GDS_IF_MISSING)
	@mkdir -p $(CHECK_DIR)/tm2
	$(TM2_CHECK) --gds $(TM2_GDS) --report $(CHECK_DIR)/tm2/report.txt \
	  2>&1 | tee $(CHECK_DIR)/tm2/tm2.log; exit $${PIPESTATUS[0]}

# A copy of the GDS with a 2 um line 3 um beside a wide strap for 80 um must fail
check-tm2-fault: $(GDS_IF_MISSING)
	@mkdir -p $(CHECK_DIR)/tm2 $(CHECK_SCRATCH)
	$(TM2_CHECK) --gds $(TM2_GDS) --fault-copy $(CHECK_SCRATCH)/tm2_fault.gds
	@if $(TM2_CHECK) --gds $(CHECK_SCRATCH)/tm2_fault.gds > $(CHECK_DIR)/tm2/fault.log 2>&1; then \
	  echo "check-tm2-fault: the added line passed the check"; exit 1; \
	elif ! grep -q '^FAIL' $(CHECK_DIR)/tm2/fault.log; then \
	  cat $(CHECK_DIR)/tm2/fault.log; \
	  echo "check-tm2-fault: the check stopped before measuring"; exit 1; \
	else \
	  grep -E '^(spacing|worst|FAIL)' $(CHECK_DIR)/tm2/fault.log; \
	  echo "check-tm2-fault: the added line failed the check, as it must"; \
	fi

# ---------------------------------------------------------------------------
# Reset trees
# ---------------------------------------------------------------------------

RESET_DEF    ?= $(LAYOUT_DIR)/ambd.def
RESET_SPEF   ?= $(TIMING_DIR)/ambd
RESET_LEVELS  = 7
RESET_INPUTS  = $(if $(wildcard $(RESET_DEF)),,$(RESET_DEF)) \
                $(foreach c,slow fast,$(if $(wildcard $(RESET_SPEF)_$(c).spef),,$(RESET_SPEF)_$(c).spef))

reset_check = LIB_FILES="$(CORNER_LIBS_$(1))" LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(RESET_DEF) \
  SPEF_FILE=$(RESET_SPEF)_$(1).spef MODE_SDC=$(SDC_PREFIX)func.sdc CORNER=$(1) \
  MAX_LEVELS=$(RESET_LEVELS) RESETS="u_core_reset u_apb_reset" REPORT_FILE=$(2) $(3) \
  openroad -no_init -exit scripts/reset_tree.tcl > $(2:.txt=.log) 2>&1

# Depth, buffers, arrival spread and release slack of both resets
reset-tree: $(RESET_INPUTS)
	@mkdir -p $(CHECK_DIR)/reset
	@rm -f $(CHECK_DIR)/reset/*.txt
	@failed=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then $(call reset_check,slow,$(CHECK_DIR)/reset/slow.txt); \
	  else $(call reset_check,fast,$(CHECK_DIR)/reset/fast.txt); fi; \
	  status=$$?; \
	  if [ ! -s $(CHECK_DIR)/reset/$$corner.txt ]; then \
	    tail -5 $(CHECK_DIR)/reset/$$corner.log; echo "reset-tree: no figures at $$corner"; exit 1; \
	  fi; \
	  cat $(CHECK_DIR)/reset/$$corner.txt; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset-tree: FAIL"; exit 1; fi

# The same layout with eight buffers ahead of one core reset pin must fail
reset-tree-fault: $(RESET_INPUTS)
	@mkdir -p $(CHECK_DIR)/reset
	@rm -f $(CHECK_DIR)/reset/fault.txt
	@if $(call reset_check,slow,$(CHECK_DIR)/reset/fault.txt,FAULT_CHAIN=8); then \
	  cat $(CHECK_DIR)/reset/fault.txt; echo "reset-tree-fault: the longer branch passed the check"; exit 1; \
	elif ! grep -q 'u_core_reset.*FAIL levels' $(CHECK_DIR)/reset/fault.txt 2>/dev/null; then \
	  tail -5 $(CHECK_DIR)/reset/fault.log; echo "reset-tree-fault: the check stopped before measuring"; exit 1; \
	else \
	  cat $(CHECK_DIR)/reset/fault.txt; \
	  echo "reset-tree-fault: the longer branch failed the check, as it must"; \
	fi

# ---------------------------------------------------------------------------
# SRAM capture gates on their SRAM's branch
# ---------------------------------------------------------------------------

BRANCH_DEF    ?= $(LAYOUT_DIR)/ambd.def
BRANCH_LEVELS  = 3
BRANCH_GATES   = 24

branch_check = LIB_FILES="$(CORNER_LIBS_slow)" LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(BRANCH_DEF) \
  MAX_LEVELS=$(BRANCH_LEVELS) EXPECT_GATES=$(BRANCH_GATES) REPORT_FILE=$(1) $(2) \
  openroad -no_init -exit scripts/sram_branch.tcl > $(1:.txt=.log) 2>&1

# Each gate that captures one SRAM's read data meets that SRAM's clock at
# most three levels above the SRAM's net (AMBD Design Specification,
# section 8.4.3)
sram-branch: $(if $(wildcard $(BRANCH_DEF)),,$(BRANCH_DEF))
	@mkdir -p $(CHECK_DIR)/branch
	@rm -f $(CHECK_DIR)/branch/branch.txt
	@$(call branch_check,$(CHECK_DIR)/branch/branch.txt); status=$$?; \
	if [ ! -s $(CHECK_DIR)/branch/branch.txt ]; then \
	  tail -5 $(CHECK_DIR)/branch/branch.log; echo "sram-branch: no figures"; exit 1; \
	fi; \
	cat $(CHECK_DIR)/branch/branch.txt; \
	test $$status -eq 0 && grep -q '^sram-branch: PASS' $(CHECK_DIR)/branch/branch.txt

# The same layout with soft-bit SRAM 0's clock pins on a leaf that its
# gates meet four or more levels up must fail
sram-branch-fault: $(if $(wildcard $(BRANCH_DEF)),,$(BRANCH_DEF))
	@mkdir -p $(CHECK_DIR)/branch
	@rm -f $(CHECK_DIR)/branch/fault.txt
	@if $(call branch_check,$(CHECK_DIR)/branch/fault.txt,FAULT_SRAM=u_softbuf.u_sram0.u_macro); then \
	  cat $(CHECK_DIR)/branch/fault.txt; echo "sram-branch-fault: the moved SRAM passed the check"; exit 1; \
	elif ! grep -q 'u_softbuf.u_sram0.u_macro .*FAIL' $(CHECK_DIR)/branch/fault.txt 2>/dev/null; then \
	  tail -5 $(CHECK_DIR)/branch/fault.log; echo "sram-branch-fault: the check stopped before measuring"; exit 1; \
	else \
	  grep -E 'FAIL|capture gates' $(CHECK_DIR)/branch/fault.txt; \
	  echo "sram-branch-fault: the moved SRAM failed the check, as it must"; \
	fi

# ---------------------------------------------------------------------------
# Mutants that the release draw leaves
# ---------------------------------------------------------------------------

MUTANT_DIR    = $(CHECK_DIR)/mutants
SKID_SOURCES  = $(CHECK_RTL)/ambd_derate_pkg.sv $(CHECK_RTL)/ambd_ingest.sv $(CHECK_RTL)/ambd_clock_gate.sv \
                tests/mutants/clock_gate_model.sv tests/mutants/skid_check.sv \
                tests/mutants/skid_prop.v tests/mutants/skid.sby
GATE_PATCHES  = tests/mutants/gate_step_test_enable.patch tests/mutants/collar_drain_bit.patch
MUTANT_RUNS   = $(PYTHON) scripts/mutant_runs.py --design $(CHECK_DESIGN) --rtl $(CHECK_RTL) \
                --simulator "$(MUTANT_SIMULATOR)" \
                --assertion '$(MUTANT_ASSERTION)'

# The sources are copied into a folder of their own, where the fault target
# patches its copy of ingest
skid_stage = rm -rf $(1) && mkdir -p $(1) && cp $(SKID_SOURCES) $(1)/

mutants-left: mutant-skid mutant-gates

# Ingest's skid buffer never holds a second beat under any input, so its
# count's upper bit stays 0. The reach task must find the first beat.
mutant-skid:
	@$(call skid_stage,$(MUTANT_DIR)/skid)
	cd $(MUTANT_DIR)/skid && sby -f skid.sby prove > prove.log 2>&1; status=$$?; \
	tail -n 3 prove.log; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' prove.log; then \
	  echo "mutant-skid: the proof did not pass"; exit 1; fi
	cd $(MUTANT_DIR)/skid && if sby -f skid.sby reach > reach.log 2>&1; then \
	  echo "mutant-skid: the skid buffer never took a beat, so the proof shows nothing"; exit 1; \
	elif ! grep -q 'failed assertion skid_prop' reach.log; then \
	  tail -n 5 reach.log; echo "mutant-skid: the reach task stopped before a trace"; exit 1; \
	else grep -o 'failed assertion skid_prop.* step [0-9]*' reach.log; \
	  echo "mutant-skid: PASS, the count's upper bit never rises and the buffer takes a beat"; fi

# A copy of ingest whose ready ignores the skid buffer must fail the proof
mutant-skid-fault:
	@$(call skid_stage,$(MUTANT_DIR)/skid_fault)
	patch -s -p1 -d $(MUTANT_DIR)/skid_fault -i $(abspath tests/mutants/ready_ignores_skid.patch)
	@cd $(MUTANT_DIR)/skid_fault && if sby -f skid.sby prove > prove.log 2>&1; then \
	  echo "mutant-skid-fault: the faulty ingest passed the proof"; exit 1; \
	elif ! grep -q 'failed assertion skid_prop' prove.log; then \
	  tail -n 5 prove.log; echo "mutant-skid-fault: the proof stopped before a trace"; exit 1; \
	else grep -o 'failed assertion skid_prop.* step [0-9]*' prove.log; \
	  echo "mutant-skid-fault: the faulty ingest failed the proof, as it must"; fi

# Every testbench run on the unpatched RTL passes, and each surviving gate
# mutant fails some run on an assertion of its own file
mutant-gates:
	@mkdir -p $(MUTANT_DIR)
	$(MUTANT_RUNS) --work $(CHECK_SCRATCH)/mutants --report $(MUTANT_DIR)/gates.txt $(GATE_PATCHES)

# An edit of the step gate that changes nothing must be reported as not caught
mutant-gates-fault:
	@mkdir -p $(MUTANT_DIR)
	@if $(MUTANT_RUNS) --work $(CHECK_SCRATCH)/mutants_fault --report $(MUTANT_DIR)/gates_fault.txt \
	    tests/mutants/gate_step_same_enable.patch > $(MUTANT_DIR)/gates_fault.log 2>&1; then \
	  echo "mutant-gates-fault: the harmless edit was reported as caught"; exit 1; \
	elif ! grep -q '^gate_step_same_enable: not caught' $(MUTANT_DIR)/gates_fault.log; then \
	  tail -n 5 $(MUTANT_DIR)/gates_fault.log; echo "mutant-gates-fault: the runs stopped before a verdict"; exit 1; \
	else grep -E 'not caught' $(MUTANT_DIR)/gates_fault.log; \
	  echo "mutant-gates-fault: the harmless edit was not caught, as it must not be"; fi

# ---------------------------------------------------------------------------
# All own checks
# ---------------------------------------------------------------------------

own-checks-set:
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "own-checks: $$target failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Layers changed by the metal-only ECO
# ---------------------------------------------------------------------------

GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
             --allow 'Metal[1-5]|Via[1-4]' --threads 8

# Revision 2.1 against release 2.0's GDS, flattened layer by layer
# made when missing, never remade here
LAYER_BEFORE = $(LAYOUT_2_0)/ambd.gds
LAYER_AFTER  = $(LAYOUT_2_1)/ambd.gds
LAYER_GDS_IF_MISSING = $(foreach gds,$(LAYER_BEFORE) $(LAYER_AFTER),$(if $(wildcard $(gds)),,$(gds)))

gds-layers: $(LAYER_GDS_IF_MISSING)
	@mkdir -p $(CHECK_DIR)/gds_layers
	$(GDS_LAYERS) --before $(LAYER_BEFORE) --after $(LAYER_AFTER) \
	  --out $(CHECK_DIR)/gds_layers/report.txt

# A copy of the base with one Activ box added must fail
gds-layers-fault: $(LAYER_GDS_IF_MISSING)
	@mkdir -p $(CHECK_DIR)/gds_layers $(CHECK_SCRATCH)
	$(GDS_LAYERS) --after $(LAYER_BEFORE) --before $(LAYER_BEFORE) \
	  --fault-copy $(CHECK_SCRATCH)/gds_layers_fault.gds
	@if $(GDS_LAYERS) --before $(LAYER_BEFORE) --after $(CHECK_SCRATCH)/gds_layers_fault.gds \
	    --out $(CHECK_DIR)/gds_layers/fault.txt > $(CHECK_DIR)/gds_layers/fault.log 2>&1; then \
	  echo "gds-layers-fault: the Activ box passed the check"; exit 1; \
	elif ! grep -q 'NOT ALLOWED' $(CHECK_DIR)/gds_layers/fault.log; then \
	  tail -n 5 $(CHECK_DIR)/gds_layers/fault.log; echo "gds-layers-fault: the check stopped before comparing"; exit 1; \
	else grep 'NOT ALLOWED' $(CHECK_DIR)/gds_layers/fault.log; \
	  echo "gds-layers-fault: the Activ box failed the check, as it must"; fi

# ---------------------------------------------------------------------------
# Released layouts against their recorded digests
# ---------------------------------------------------------------------------

RELEASE_DIGESTS = runs/release_digests.txt

release-digests: $(LAYER_GDS_IF_MISSING)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/gds_digest.py --check $(RELEASE_DIGESTS) 2>&1 | tee $(CHECK_DIR)/release_digests.txt; \
	  exit $${PIPESTATUS[0]}

# A list with one digest changed must fail
release-digests-fault: $(LAYER_GDS_IF_MISSING)
	@mkdir -p $(CHECK_DIR) $(CHECK_SCRATCH)
	awk '!done && /^[0-9a-f]/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2); done = 1 } { print }' \
	  $(RELEASE_DIGESTS) > $(CHECK_SCRATCH)/release_digests_fault.txt
	@if $(PYTHON) scripts/gds_digest.py --check $(CHECK_SCRATCH)/release_digests_fault.txt \
	    > $(CHECK_DIR)/release_digests_fault.log 2>&1; then \
	  echo "release-digests-fault: the changed digest passed the check"; exit 1; \
	elif ! grep -q '^DIFFERS' $(CHECK_DIR)/release_digests_fault.log; then \
	  tail -n 3 $(CHECK_DIR)/release_digests_fault.log; echo "release-digests-fault: the check stopped before comparing"; exit 1; \
	else grep '^DIFFERS' $(CHECK_DIR)/release_digests_fault.log; \
	  echo "release-digests-fault: the changed digest failed the check, as it must"; fi
