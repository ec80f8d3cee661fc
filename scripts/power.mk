# ---------------------------------------------------------------------------
# power.mk    Idle power of the final layout
# ---------------------------------------------------------------------------

POWER_DIR     ?= build/power_idle
POWER_SCRATCH ?= $(BUILD)/power-work
IDLE_VCD      ?= $(POWER_DIR)/idle.vcd
IDLE_LOG      ?= $(POWER_DIR)/sim.log
POWER_NAME    ?= ambd
PYTHON        ?= python3

POWER_SPEF   = $(TIMING_DIR)/ambd.spef
POWER_LIBS   = $(STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach m,$(SRAM_CELLS),$(SRAM_LIB)/$(m)_typ_1p20V_25C.lib)
POWER_SDC    = $(SDC_PREFIX)func.sdc
POWER_SCOPE  = ambd_idle_tb/dut
POWER_SCRIPT = $(PYTHON) scripts/power_idle.py

# A third of release 1.1's idle power, 33.513 mW by this script (run R12)
IDLE_TARGET_MW ?= 11.171

.PHONY: power-idle power-idle-report power-idle-fault power-spef

power-idle: power-idle-sim
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-idle-report

# The layout's parasitics are extracted again when missing or older than its
# DEF. The DEF is passed as old, so that its own stale stamps start no layout
# run.
power-spef: $(LAYOUT_IF_MISSING)
	@if [ ! -f $(POWER_SPEF) ] || [ $(POWER_SPEF) -ot $(FINAL_DEF) ]; then \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -B -o $(FINAL_DEF) $(POWER_SPEF) ECO_THREADS=4; \
	fi

# Window check, engine and summary on the activity file as it stands
power-idle-report: power-spef
	@mkdir -p $(POWER_DIR)
	rm -f $(addprefix $(POWER_DIR)/,activity.json origins.txt power.rpt instances.rpt summary.txt)
	$(POWER_SCRIPT) activity --log $(IDLE_LOG) --vcd $(IDLE_VCD) --scope $(POWER_SCOPE) --sdc $(POWER_SDC) \
	  --out $(POWER_DIR)/activity.json
	LIBS="$(POWER_LIBS)" LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(POWER_SPEF) \
	  MODE_SDC=$(POWER_SDC) VCD_SCOPE=$(POWER_SCOPE) VCD_FILE=$(IDLE_VCD) POWER_OUT=$(POWER_DIR) \
	  $(OPENROAD) -threads 4 -exit -no_init scripts/power_idle.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	$(POWER_SCRIPT) summary --dir $(POWER_DIR) --def $(FINAL_DEF) --vcd $(IDLE_VCD) --name $(POWER_NAME) \
	  --max-mw $(IDLE_TARGET_MW) --out $(POWER_DIR)/summary.txt

# ---------------------------------------------------------------------------
# Bad activity files
# ---------------------------------------------------------------------------

# The first half of the activity file ends in the middle of the window, and
# its header alone holds no time. Both must stop the measurement.
POWER_FAULT = $(POWER_SCRATCH)/fault

power-idle-fault: power-idle-sim
	@rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/half $(POWER_FAULT)/header
	head -n $$(( $$(wc -l < $(IDLE_VCD)) / 2 )) $(IDLE_VCD) > $(POWER_FAULT)/half/idle.vcd
	sed '/^\$$enddefinitions/q' $(IDLE_VCD) > $(POWER_FAULT)/header/idle.vcd
	@for case in half header; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-idle-report \
	      POWER_DIR=$(POWER_FAULT)/$$case IDLE_VCD=$(POWER_FAULT)/$$case/idle.vcd IDLE_LOG=$(IDLE_LOG) \
	      > $(POWER_FAULT)/$$case/steps.log 2>&1; then \
	    echo "power-idle-fault: the $$case activity file passed"; exit 1; \
	  elif ! grep -q 'power_idle.py: FAIL' $(POWER_FAULT)/$$case/steps.log; then \
	    tail -20 $(POWER_FAULT)/$$case/steps.log; \
	    echo "power-idle-fault: the $$case activity file stopped the run before its check"; exit 1; \
	  else \
	    grep 'FAIL' $(POWER_FAULT)/$$case/steps.log; \
	    echo "power-idle-fault: the $$case activity file failed the measurement, as it must"; \
	  fi; \
	done
