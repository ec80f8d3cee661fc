# ---------------------------------------------------------------------------
# record.mk    Timing and clock-tree record by laypnr
# ---------------------------------------------------------------------------

RECORD_EXE      = $(LAYPNR)
RECORD_DIR     ?= build/records/timing
RECORD_SCRATCH ?= $(BUILD)/record-work/timing
RECORD_THREADS ?= 4
SIGNOFF_RUN    ?= build/signoff/ambd
PYTHON         ?= python3
LAYOUT_DIR     ?= build/final

RECORD_MODES   = func shift mbist
RECORD_CORNERS = slow fast

# One session for each mode and corner, named MODE_CORNER
RECORD_SESSIONS = $(foreach mode,$(RECORD_MODES),$(RECORD_CORNERS:%=$(mode)_%))
RECORD_TABLES   = $(RECORD_SESSIONS:%=$(RECORD_SCRATCH)/%/session.tsv)
RECORD_FILES    = $(RECORD_DIR)/record.rst $(RECORD_DIR)/record.csv

# The layout is taken as the sign-off run read it. Its absolute path is no
# target of the flow, so make never remakes the layout from here.
RECORD_LAYOUT = $(abspath $(LAYOUT_DIR))

.PHONY: timing-record

timing-record: $(RECORD_FILES)

# ---------------------------------------------------------------------------
# Sign-off run
# ---------------------------------------------------------------------------

# The run's path is written only when it changes, so that another run remakes
# the sessions even where its files are older than theirs
RECORD_RUN_NAME    = $(RECORD_SCRATCH)/run.name
RECORD_RUN_MATCHED = $(RECORD_SCRATCH)/run.matched
$(shell mkdir -p $(RECORD_SCRATCH) && echo $(abspath $(SIGNOFF_RUN)) | cmp -s - $(RECORD_RUN_NAME) \
        || echo $(abspath $(SIGNOFF_RUN)) > $(RECORD_RUN_NAME))

# The run's parasitics hold only for the layout and constraints that it hashed
$(RECORD_RUN_MATCHED): $(RECORD_RUN_NAME) $(SIGNOFF_RUN)/report.json $(RECORD_LAYOUT)/ambd.def \
                       $(RECORD_MODES:%=$(SDC_PREFIX)%.sdc)
	@rm -f $(RECORD_FILES)
	$(PYTHON) scripts/handoff.py match --run $(SIGNOFF_RUN) --layout $(LAYOUT_DIR)
	@touch $@

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# One session for each mode and corner, as the sign-off times them. The
# Liberty set of a corner, its extraction name and the MODE_CORNER split are
# those of the hand-off rules.
$(RECORD_TABLES): $(RECORD_SCRATCH)/%/session.tsv: $(RECORD_LAYOUT)/ambd.def constraints/ambd_common.sdc \
                  $(RECORD_MODES:%=$(SDC_PREFIX)%.sdc) scripts/timing_record.tcl $(RECORD_RUN_MATCHED)
	@rm -f $(RECORD_FILES) $@
	@mkdir -p $(@D)
	LIB_FILES="$(call corner_libs,$(call case_corner,$*))" LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(RECORD_LAYOUT)/ambd.def \
	  SPEF_FILE=$(SIGNOFF_RUN)/parasitics/$(PVT_$(call case_corner,$*)).spef \
	  MODE_SDC=$(SDC_PREFIX)$(call case_mode,$*).sdc MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) \
	  OUT_DIR=$(@D) THREADS=$(RECORD_THREADS) \
	  $(RECORD_EXE) -no_splash -no_init -threads $(RECORD_THREADS) -exit scripts/timing_record.tcl \
	  > $(@D)/session.log 2>&1 || { tail -n 20 $(@D)/session.log; exit 1; }
	@test -s $@ || { echo "timing-record: session $* wrote no results"; exit 1; }

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

$(RECORD_FILES) &: $(RECORD_TABLES) scripts/timing_record.py
	@mkdir -p $(RECORD_DIR)
	$(PYTHON) scripts/timing_record.py --sessions $(RECORD_SCRATCH) --run $(SIGNOFF_RUN) --out $(RECORD_DIR) \
	  $(addprefix --mode ,$(RECORD_MODES)) $(foreach corner,$(RECORD_CORNERS),--corner $(corner) $(PVT_$(corner)))
