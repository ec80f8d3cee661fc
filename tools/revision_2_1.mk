# ---------------------------------------------------------------------------
# revision_2_1.mk    Revision 2.1 synthesis and metal ECO by gatesyn, laypnr
# ---------------------------------------------------------------------------

REV_SYNTH_DIR = $(REV_DIR)/build/synth
REV_ECO_WORK  = $(REV_DIR)/metal
REV_LAYOUT    = $(REV_DIR)/final
METAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ambd/metal
METAL_ECO     = eco/revision_2_1/metal_eco.tcl

.PHONY: synth-2-1 metal-eco final-2-1 final-timing-2-1

synth-2-1:        $(REV_SYNTH_DIR)/ambd.v
metal-eco:        $(METAL_RESULTS)/6_final.gds
final-2-1:        $(REV_SYNTH_DIR)/ambd.v $(REV_LAYOUT)/ambd.def $(REV_LAYOUT)/ambd.gds $(REV_LAYOUT)/ambd.v \
                  $(REV_LAYOUT)/ambd.png
final-timing-2-1: $(REV_LAYOUT)/ambd.def
	$(MAKE) --no-print-directory final-timing TIMING_DIR=$(REV_DIR)/timing FINAL_DEF=$(REV_LAYOUT)/ambd.def

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------

# gatesyn runs the project's script from the copy's root, so the script's
# default sources and constraints are the copy's
$(REV_SYNTH_DIR)/ambd.v: tools/synth.tcl $(REV_STAMP)
	cd $(REV_DIR) && gatesyn $(abspath tools/synth.tcl) > synth.log 2>&1 \
	  || { tail -20 synth.log; exit 1; }
	test -s $@

# ---------------------------------------------------------------------------
# Metal-only ECO on release 2.0's routed database
# ---------------------------------------------------------------------------

# The ECO rewires spare cells in the routed database of release 2.0 and
# routes the changed nets. The base's fill stays, so the stock final report
# and GDS merge run on the result as a flow variant of their own.
$(METAL_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(METAL_ECO) flow/fastroute.tcl
	@mkdir -p $(@D) $(REV_ECO_WORK)
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(ECO_ENV) ECO_DIR=$(abspath $(REV_ECO_WORK)) ODB_IN=$(ECO_RESULTS)/6_final.odb ODB_OUT=$@ \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit $(METAL_ECO) > $(REV_ECO_WORK)/metal_eco.log 2>&1 \
	  || { tail -20 $(REV_ECO_WORK)/metal_eco.log; exit 1; }

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=metal do-6_report do-gds

# The layout databases open in laypnr only, so checks and pictures read DEF
$(REV_LAYOUT)/ambd.def: $(METAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(METAL_RESULTS)/6_final.def $@

$(REV_LAYOUT)/ambd.gds: $(METAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(REV_LAYOUT)/ambd.v: $(METAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(METAL_RESULTS)/6_final.v $@

# The picture marks the ECO's nets and spare cells
$(REV_LAYOUT)/ambd.png: $(REV_LAYOUT)/ambd.def flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen ECO_OBJECTS=$(abspath $(REV_ECO_WORK))/metal_eco_objects.txt DEF_FILE=$< \
	  TECH_LEF=$(word 1,$(FLOW_LEFS)) SC_LEF=$(word 2,$(FLOW_LEFS)) \
	  ADDITIONAL_LEFS="$(wordlist 3,$(words $(FLOW_LEFS)),$(FLOW_LEFS))" \
	  $(OPENROAD) -gui -no_init flow/pictures.tcl > $(REV_LAYOUT)/picture.log 2>&1
