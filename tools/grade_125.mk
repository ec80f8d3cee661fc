# ---------------------------------------------------------------------------
# grade_125.mk    125 MHz grade synthesis and equivalence by gatesyn, eqcheck
# ---------------------------------------------------------------------------

.PHONY: synth-125 equiv-place-125

synth-125: $(GRADE_NET) $(GRADE_FLOW_SDC)

# ---------------------------------------------------------------------------
# Synthesis of revision 2.1's copy at 8.00 ns
# ---------------------------------------------------------------------------

# gatesyn runs the project's script from the copy's root, so that the RTL
# is the copy's, with the grade's constraints and result folder
$(GRADE_NET): tools/synth.tcl $(REV_STAMP)
	@mkdir -p $(GRADE_DIR)/synth
	cd $(REV_DIR) && SYNTH_SDC=$(GRADE_SDC)flow.sdc SYNTH_OUT=$(abspath $(GRADE_DIR)/synth) \
	  gatesyn $(abspath tools/synth.tcl) > $(abspath $(GRADE_DIR)/synth/synth.log) 2>&1 \
	  || { tail -20 $(GRADE_DIR)/synth/synth.log; exit 1; }
	test -s $@

# The layout flow reads one file, so the shared part is written in place of
# its source line
$(GRADE_FLOW_SDC): $(GRADE_SDC)flow.sdc constraints/ambd_common.sdc
	@mkdir -p $(@D)
	sed -e '/^source constraints\/ambd_common.sdc/{r constraints/ambd_common.sdc' -e 'd}' \
	    $(GRADE_SDC)flow.sdc > $@

# ---------------------------------------------------------------------------
# Equivalence, placed netlist with scan against the copy's RTL
# ---------------------------------------------------------------------------

equiv-place-125: place-125
	cd $(REV_DIR) && tclsh $(abspath tools/eqcheck.tcl) $(abspath $(GRADE_DIR)/place/ambd.v) \
	  $(abspath $(GRADE_DIR)/synth/stages) $(abspath $(GRADE_DIR)/eqcheck/place) scan

# ---------------------------------------------------------------------------
# Worst path of each class on a stage's database, by laypnr
# ---------------------------------------------------------------------------

# The tree stage (4_cts.odb) on placement estimates, or global route
# (5_1_grt.odb with CLASS_GUIDES=.../route.guide) on its routes; the
# databases open in laypnr only
CLASS_ODB    ?= $(GRADE_DIR)/flow/results/ihp-sg13g2/ambd/base/4_cts.odb
CLASS_GUIDES ?=

.PHONY: timing-classes-stage

timing-classes-stage:
	@mkdir -p $(CLASS_OUT)
	@for mode in func mbist; do \
	  LIB_FILES="$(CORNER_LIBS_slow)" ODB_FILE=$(CLASS_ODB) GUIDE_FILE=$(CLASS_GUIDES) \
	    RC_TCL="$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl $(abspath flow/rc_corners.tcl)" \
	    CAP_SCALE_slow=$(CAP_SCALE_slow) MODE_SDC=$(GRADE_SDC)$$mode.sdc REPORT_FILE=$(CLASS_OUT)/$$mode.tsv \
	    $(LAYPNR) -threads 4 -exit scripts/timing_classes.tcl > $(CLASS_OUT)/$$mode.log 2>&1 \
	    || { tail -20 $(CLASS_OUT)/$$mode.log; exit 1; }; \
	  echo "== $$mode, slow corner, $(CLASS_ODB)"; column -t -s "$$(printf '\t')" $(CLASS_OUT)/$$mode.tsv; \
	done
