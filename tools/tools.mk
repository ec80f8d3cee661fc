# ---------------------------------------------------------------------------
# tools.mk    Synthesis and equivalence targets
# ---------------------------------------------------------------------------

SYNTH_DIR      := build/synth
SYNTH_SOURCES  := $(wildcard rtl/*.sv)
SYNTH_SDC      := constraints/ambd_flow.sdc constraints/ambd_common.sdc
BASE_SYNTH_DIR := build/base/synth

.PHONY: synth base-synth eqcheck-synth equiv-place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_DIR)/ambd.v $(SYNTH_DIR)/ambd.sdc

$(SYNTH_DIR)/ambd.v: tools/synth.tcl $(SYNTH_SOURCES) $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}

# Release 2.0's RTL for the base layout, in the order of the default list.
# Files are replaced only where their content changed, so a change to the
# revision's RTL alone leaves the base layout's stages current.
base-synth: $(BASE_SYNTH_DIR)/ambd.v

$(BASE_SYNTH_DIR)/ambd.v: tools/synth.tcl $(BASE_RTL)/release_2_0.ok $(SYNTH_SDC)
	@rm -rf $(BASE_SYNTH_DIR).new
	@mkdir -p $(BASE_SYNTH_DIR).new $(BASE_SYNTH_DIR)
	SYNTH_OUT=$(BASE_SYNTH_DIR).new gatesyn tools/synth.tcl $(BASE_RTL)/ambd_derate_pkg.sv \
	  $$(ls $(BASE_RTL)/*.sv | grep -v '_pkg\.sv$$' | LC_ALL=C sort) > $(BASE_SYNTH_DIR).new/synth.log 2>&1 \
	  || { tail -20 $(BASE_SYNTH_DIR).new/synth.log; exit 1; }
	rsync -rc --delete $(BASE_SYNTH_DIR).new/ $(BASE_SYNTH_DIR)/
	rm -rf $(BASE_SYNTH_DIR).new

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

# The placement is the base's, so it is compared with release 2.0's RTL
equiv-place: build/place/ambd.v $(BASE_SYNTH_DIR)/ambd.v $(BASE_RTL)/release_2_0.ok
	EQCHECK_RTL=$(BASE_RTL) tclsh tools/eqcheck.tcl build/place/ambd.v $(BASE_SYNTH_DIR)/stages build/eqcheck/place scan
