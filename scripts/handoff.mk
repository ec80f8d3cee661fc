# ---------------------------------------------------------------------------
# handoff.mk    Hand-off views of the routed block
# ---------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_SCRATCH ?= $(BUILD)/handoff-work
HANDOFF_CHECK   ?= build/checks/handoff
SIGNOFF_RUN     ?= build/signoff/ambd
HANDOFF_THREADS ?= 4
HANDOFF_EXE     ?= $(OPENROAD)
OPENROAD        ?= openroad
STA             ?= sta
PYTHON          ?= python3
LAYOUT_DIR      ?= build/final
ARRIVAL_TCL     ?= /opt/signoff/sdc.tcl
DIE_SIZE        ?= 2142.24 1364.58
SDC_PREFIX      ?= constraints/ambd_

# The views must belong to the layout that the sign-off run read, so the
# layout is taken as it stands and never remade from here
HANDOFF_LAYOUT = $(abspath $(LAYOUT_DIR))

# Release 2.0 breaks two rules of the memory test's restart (AMBD Interface
# Specification, section 7.2) and is kept only as the base of revision 2.1's
# ECO, so no view is written from its layout
HANDOFF_REFUSED ?= build/final
ifneq ($(filter handoff check-handoff handoff-match-fault $(HANDOFF_DIR)/%,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_LAYOUT),$(abspath $(HANDOFF_REFUSED)))
$(error handoff: $(LAYOUT_DIR) is release 2.0's layout, which breaks the memory test's restart rules and is not handed off; make handoff-all writes revision 2.1's views and make handoff-all-125 the grade's)
endif
endif

HANDOFF_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(foreach sram,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

HANDOFF_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

HANDOFF_CORNERS = slow typ fast

# The extraction is named after the cells' corner. The SRAMs' fast Liberty
# is characterized at -55 C, the cells' at -40 C.
PVT_slow = slow_1p08V_125C
PVT_typ  = typ_1p20V_25C
PVT_fast = fast_1p32V_m40C

SRAM_PVT_slow = slow_1p08V_125C
SRAM_PVT_typ  = typ_1p20V_25C
SRAM_PVT_fast = fast_1p32V_m55C

corner_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(PVT_$1).lib \
              $(foreach sram,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(SRAM_PVT_$1).lib)

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

HANDOFF_MODES = func shift mbist

# Each mode's constraints at each corner, named ambd_MODE_CORNER.sdc
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
case_mode     = $(firstword $(subst _, ,$1))
case_corner   = $(lastword $(subst _, ,$1))

HANDOFF_FILES = ambd.gds ambd.def ambd.v ambd.lef \
                $(HANDOFF_CORNERS:%=ambd_%.lib) \
                $(foreach corner,$(HANDOFF_CORNERS),ambd_$(PVT_$(corner)).spef) \
                $(HANDOFF_CASES:%=ambd_%.sdc) $(HANDOFF_CORNERS:%=ambd_model_%.sdc) \
                ir/VDD.voltage.csv ir/VSS.voltage.csv ir_map.png

HANDOFF_RUN_MATCHED = $(HANDOFF_SCRATCH)/run.matched

.PHONY: handoff check-handoff

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/README.rst

# ---------------------------------------------------------------------------
# Sign-off run
# ---------------------------------------------------------------------------

# The run's path is written only when it changes, so that the views are
# remade from another run even where its files are older than the views
HANDOFF_RUN_NAME = $(HANDOFF_SCRATCH)/run.name
$(shell mkdir -p $(HANDOFF_SCRATCH) && echo $(abspath $(SIGNOFF_RUN)) | cmp -s - $(HANDOFF_RUN_NAME) \
        || echo $(abspath $(SIGNOFF_RUN)) > $(HANDOFF_RUN_NAME))

# Parasitics and drop hold only for the layout and constraints that the run
# hashed, so every view waits until they match. The mode files of the views
# must be among them, since a grade's prefix with another configuration's
# run would give views at one period and parasitics and slacks at another.
$(HANDOFF_RUN_MATCHED): $(HANDOFF_RUN_NAME) $(SIGNOFF_RUN)/report.json $(HANDOFF_LAYOUT)/ambd.def \
                        $(HANDOFF_LAYOUT)/ambd.gds $(HANDOFF_MODES:%=$(SDC_PREFIX)%.sdc)
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py match --run $(SIGNOFF_RUN) --layout $(LAYOUT_DIR) \
	  --sdc $(HANDOFF_MODES:%=$(SDC_PREFIX)%.sdc)
	@touch $@

# The match must refuse the flow's constraints, which are never a sign-off
# mode, and a cut copy of the layout
.PHONY: handoff-match-fault

handoff-match-fault:
	@mkdir -p $(HANDOFF_SCRATCH)/fault
	@output=$$($(PYTHON) scripts/handoff.py match --run $(SIGNOFF_RUN) --layout $(LAYOUT_DIR) \
	            --sdc $(SDC_PREFIX)flow.sdc 2>&1); status=$$?; echo "$$output"; \
	[ $$status -ne 0 ] && grep -qF 'did not read $(SDC_PREFIX)flow.sdc' <<< "$$output" \
	  || { echo "handoff-match-fault: the match did not refuse $(SDC_PREFIX)flow.sdc"; exit 1; }
	@head -c 4096 $(HANDOFF_LAYOUT)/ambd.def > $(HANDOFF_SCRATCH)/fault/ambd.def
	@cp $(HANDOFF_LAYOUT)/ambd.gds $(HANDOFF_SCRATCH)/fault/ambd.gds
	@output=$$($(PYTHON) scripts/handoff.py match --run $(SIGNOFF_RUN) --layout $(LAYOUT_DIR) \
	            --copies $(HANDOFF_SCRATCH)/fault 2>&1); status=$$?; echo "$$output"; \
	rm -rf $(HANDOFF_SCRATCH)/fault; \
	[ $$status -ne 0 ] && grep -qF 'fault/ambd.def differs from' <<< "$$output" \
	  || { echo "handoff-match-fault: the match did not refuse a cut copy of ambd.def"; exit 1; }

# ---------------------------------------------------------------------------
# Layout and netlist
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/ambd.gds $(HANDOFF_DIR)/ambd.def: $(HANDOFF_DIR)/%: $(HANDOFF_LAYOUT)/% $(HANDOFF_RUN_MATCHED)
	@mkdir -p $(@D)
	cp $< $@

# Every view reads the copy of the DEF, never the layout folder. A layout
# written there while the views are made would otherwise meet the run's
# parasitics in the later sessions.
$(HANDOFF_DIR)/ambd.lef $(HANDOFF_DIR)/ambd.v &: $(HANDOFF_DIR)/ambd.def scripts/handoff_abstract.tcl $(HANDOFF_RUN_MATCHED)
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)
	LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$< LEF_OUT=$(HANDOFF_DIR)/ambd.lef VERILOG_OUT=$(HANDOFF_DIR)/ambd.v \
	  $(HANDOFF_EXE) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_abstract.tcl \
	  > $(HANDOFF_SCRATCH)/abstract.log 2>&1 || { tail -n 20 $(HANDOFF_SCRATCH)/abstract.log; exit 1; }

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# With several corners in one session, the fast view takes the slow
# clock-to-output, so each corner is written in a session of its own
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ambd_%.lib): $(HANDOFF_DIR)/ambd_%.lib: $(HANDOFF_DIR)/ambd.def \
                           $(HANDOFF_DIR)/ambd_model_%.sdc scripts/handoff_model.tcl $(HANDOFF_RUN_MATCHED)
	@mkdir -p $(HANDOFF_SCRATCH)
	LIB_FILES="$(call corner_libs,$*)" LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$< \
	  SPEF_FILE=$(SIGNOFF_RUN)/parasitics/$(PVT_$*).spef SDC_FILE=$(HANDOFF_DIR)/ambd_model_$*.sdc \
	  LIBRARY_NAME=ambd_$* LIB_OUT=$@ \
	  $(HANDOFF_EXE) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_model.tcl \
	  > $(HANDOFF_SCRATCH)/model_$*.log 2>&1 || { tail -n 20 $(HANDOFF_SCRATCH)/model_$*.log; exit 1; }

$(HANDOFF_DIR)/ambd_%.spef: $(SIGNOFF_RUN)/parasitics/%.spef $(HANDOFF_RUN_MATCHED)
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The common constraints take the place of their source line. The port
# budgets are then written against the plain clocks, with the mean clock
# arrival that the sign-off counts them from measured at the file's corner.
# The arrival differs by corner, so one file would not serve all three.
$(HANDOFF_CASES:%=$(HANDOFF_DIR)/ambd_%.sdc): $(HANDOFF_DIR)/ambd_%.sdc: $(HANDOFF_DIR)/ambd.def \
                     $(HANDOFF_MODES:%=$(SDC_PREFIX)%.sdc) constraints/ambd_common.sdc $(ARRIVAL_TCL) \
                     scripts/handoff_arrival.tcl $(HANDOFF_RUN_MATCHED)
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)
	sed -e '/^source constraints\/ambd_common.sdc/{r constraints/ambd_common.sdc' -e 'd}' \
	  $(SDC_PREFIX)$(call case_mode,$*).sdc > $(HANDOFF_SCRATCH)/ambd_$*.sdc
	LIB_FILES="$(call corner_libs,$(call case_corner,$*))" LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$< \
	  SPEF_FILE=$(SIGNOFF_RUN)/parasitics/$(PVT_$(call case_corner,$*)).spef \
	  MODE_SDC=$(SDC_PREFIX)$(call case_mode,$*).sdc ARRIVAL_TCL=$(ARRIVAL_TCL) CORNER=$(call case_corner,$*) \
	  IN_SDC=$(HANDOFF_SCRATCH)/ambd_$*.sdc OUT_SDC=$@ \
	  $(OPENROAD) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_arrival.tcl \
	  > $(HANDOFF_SCRATCH)/arrival_$*.log 2>&1 || { tail -n 20 $(HANDOFF_SCRATCH)/arrival_$*.log; rm -f $@; exit 1; }
	@grep '^arrival:' $(HANDOFF_SCRATCH)/arrival_$*.log

# write_timing_model counts an input's driving cell into every arc
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ambd_model_%.sdc): $(HANDOFF_DIR)/ambd_model_%.sdc: $(HANDOFF_DIR)/ambd_func_%.sdc
	rule=$$(head -n 1 $<); \
	{ sed -e 's/^# ambd_func_$*.sdc .* corner\(.*\)/# ambd_model_$*.sdc    Functional constraints of the $* timing view\1/' \
	      -e '/^set_driving_cell /d' $<; \
	  printf '\n%s\n# Built clock tree\n%s\n\nset_propagated_clock [all_clocks]\n' "$$rule" "$$rule"; } > $@

# ---------------------------------------------------------------------------
# Supply drop
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/ir/%.voltage.csv: $(SIGNOFF_RUN)/ir/%.voltage.csv $(HANDOFF_RUN_MATCHED)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ir_map.png: $(HANDOFF_DIR)/ir/VDD.voltage.csv $(HANDOFF_DIR)/ir/VSS.voltage.csv scripts/ir_map.py
	$(PYTHON) scripts/ir_map.py --ir $(HANDOFF_DIR)/ir --die $(DIE_SIZE) --out $(HANDOFF_SCRATCH)/ir
	cp $(HANDOFF_SCRATCH)/ir/ir_map.png $@

# ---------------------------------------------------------------------------
# README
# ---------------------------------------------------------------------------

# A speed grade names itself in the README's first paragraph
HANDOFF_GRADE ?=

$(HANDOFF_DIR)/README.rst: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff.py
	$(PYTHON) scripts/handoff.py readme --dir $(HANDOFF_DIR) --run $(SIGNOFF_RUN) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(PVT_$(corner)) $(SRAM_PVT_$(corner))) \
	  $(if $(HANDOFF_GRADE),--grade "$(HANDOFF_GRADE)")

# ---------------------------------------------------------------------------
# Read-back check
# ---------------------------------------------------------------------------

HANDOFF_SDC_CHECKS = $(HANDOFF_CASES:%=$(HANDOFF_CHECK)/sdc_%.log)

# The port check times the views at the functional core period of the mode
# constraints
HANDOFF_PERIOD ?= $(shell sed -n 's/^set core_period *//p' $(SDC_PREFIX)func.sdc)

.PHONY: $(HANDOFF_SDC_CHECKS)

# The layout copies against the run, the folder against its file list, the
# abstract and every Liberty in OpenROAD, and the three Liberty files as the
# corners of one timer session
check-handoff: handoff $(HANDOFF_SDC_CHECKS)
	@mkdir -p $(HANDOFF_CHECK) $(HANDOFF_SCRATCH)
	$(PYTHON) scripts/handoff.py match --run $(SIGNOFF_RUN) --layout $(LAYOUT_DIR) --copies $(HANDOFF_DIR) \
	  --sdc $(HANDOFF_MODES:%=$(SDC_PREFIX)%.sdc) | tee $(HANDOFF_CHECK)/match.log; exit $${PIPESTATUS[0]}
	@cd $(HANDOFF_DIR) && stat -c '%10s  %n' $(HANDOFF_FILES) README.rst | tee $(abspath $(HANDOFF_CHECK))/sizes.txt
	@extra=$$(cd $(HANDOFF_DIR) && find . -type f -printf '%P\n' | grep -vxF $(foreach file,$(HANDOFF_FILES) README.rst,-e $(file))); \
	  [ -z "$$extra" ] || { echo "check-handoff: $(HANDOFF_DIR) holds files that are not handed off:" $$extra; exit 1; }
	TECH_LEF=$(word 1,$(HANDOFF_LEFS)) LEF_FILE=$(HANDOFF_DIR)/ambd.lef \
	  LIB_FILES="$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ambd_%.lib)" \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/handoff_readback.tcl \
	  2>&1 | tee $(HANDOFF_CHECK)/readback.log; exit $${PIPESTATUS[0]}
	CORNERS="$(HANDOFF_CORNERS)" LIB_FILES="$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ambd_%.lib)" WORK_DIR=$(HANDOFF_SCRATCH) \
	  CORE_PERIOD="$(HANDOFF_PERIOD)" \
	  $(STA) -no_splash -exit scripts/handoff_corners.tcl \
	  2>&1 | tee $(HANDOFF_CHECK)/corners.log; exit $${PIPESTATUS[0]}

# Each mode's constraints at each corner, on the routed netlist, against the
# run's slacks
$(HANDOFF_SDC_CHECKS): $(HANDOFF_CHECK)/sdc_%.log: handoff
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)
	@name=$(call case_mode,$*)_$(PVT_$(call case_corner,$*)); \
	setup=$$($(PYTHON) scripts/handoff.py figure --run $(SIGNOFF_RUN) setup_slack_$${name}_ns); \
	hold=$$($(PYTHON) scripts/handoff.py figure --run $(SIGNOFF_RUN) hold_slack_$${name}_ns); \
	( cd $(HANDOFF_SCRATCH) && \
	  LIB_FILES="$(call corner_libs,$(call case_corner,$*))" VERILOG_FILE=$(abspath $(HANDOFF_DIR))/ambd.v \
	  SPEF_FILE=$(abspath $(HANDOFF_DIR))/ambd_$(PVT_$(call case_corner,$*)).spef \
	  SDC_FILE=$(abspath $(HANDOFF_DIR))/ambd_$*.sdc SETUP_SLACK=$$setup HOLD_SLACK=$$hold \
	  MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) \
	  $(STA) -no_splash -exit $(abspath scripts/handoff_sdc.tcl) ) > $@ 2>&1; status=$$?; \
	grep '^sdc:' $@ || tail -n 20 $@; \
	exit $$status
