# ---------------------------------------------------------------------------
# tools.mk    Synthesis and equivalence targets
# ---------------------------------------------------------------------------

SYNTH_DIR     := build/synth
SYNTH_SOURCES := $(wildcard rtl/*.sv)
SYNTH_SDC     := constraints/ambd_flow.sdc constraints/ambd_common.sdc

.PHONY: synth eqcheck-synth equiv-place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_DIR)/ambd.v $(SYNTH_DIR)/ambd.sdc

$(SYNTH_DIR)/ambd.v: tools/synth.tcl $(SYNTH_SOURCES) $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}

# The layout flow reads one file from its own folder, so the shared part is
# written in place of its source line.
$(SYNTH_DIR)/ambd.sdc: $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	sed -e '/^source constraints\/ambd_common.sdc/{r constraints/ambd_common.sdc' -e 'd}' \
	    constraints/ambd_flow.sdc > $@

# ---------------------------------------------------------------------------
# Equivalence, synthesized netlist against the RTL
# ---------------------------------------------------------------------------

eqcheck-synth: $(SYNTH_DIR)/ambd.v
	tclsh tools/eqcheck.tcl $(SYNTH_DIR)/ambd.v $(SYNTH_DIR)/stages build/eqcheck/synth

# ---------------------------------------------------------------------------
# Equivalence, placed netlist with scan against the RTL
# ---------------------------------------------------------------------------

equiv-place: build/place/ambd.v $(SYNTH_DIR)/ambd.v
	tclsh tools/eqcheck.tcl build/place/ambd.v $(SYNTH_DIR)/stages build/eqcheck/place scan
