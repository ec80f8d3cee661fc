# ---------------------------------------------------------------------------
# flow.mk    Layout targets, laypnr through the stock flow
# ---------------------------------------------------------------------------

FLOW_WORK    ?= build/flow
FLOW_NETLIST ?= build/synth/ambd.v
FLOW_SDC     ?= build/synth/ambd.sdc
FLOW_OUT     ?= build
FLOW_CONFIG  ?= flow/config.mk
SDC_PREFIX   ?= constraints/ambd_

LAYPNR   ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FLOW_LEFS    = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
               $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
               $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
               $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ambd/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ambd/base
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/ambd/base
ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/ambd/eco
ECO_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/ambd/eco
TIMING_DIR   = $(FLOW_OUT)/timing
ECO_THREADS ?= 8

include flow/timing.mk

# The stock flow would rerun every stage on each call, since a given netlist
# never gets its synthesis checkpoint. Each stage is therefore called by its
# do- target, and the stamps here decide what is stale.
# The do- targets of one call, and the steps that each of them calls, carry
# no order among themselves, so every call leaves the job server (-j1) to
# run them one after another as listed.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
       WORK_HOME=$(abspath $(FLOW_WORK)) \
       FLOORPLAN_MK=$(abspath $(FLOW_WORK))/floorplan.mk \
       SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
       SDC_FILE=$(abspath $(FLOW_SDC)) \
       OPENROAD_EXE=$(LAYPNR) \
       CTS_ARGS="$(CTS_ARGS)"

# The tree builder spends skew on data paths unless it is bounded. CTS_ARGS
# replaces the stock options, so the cluster size of 8 is given again.
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.25

FLOORPLAN_SCRIPTS = $(FLOW_CONFIG) flow/floorplan.py flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl \
                    flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/power_taps.tcl
PLACE_SCRIPTS     = flow/scan_stitch.tcl flow/reset_tree.tcl flow/spares.tcl flow/rc_corners.tcl flow/unit_straps.tcl
CTS_SCRIPTS       = flow/post_cts.tcl flow/gate_balance.tcl flow/clock_spread.tcl flow/rc_corners.tcl \
                    flow/sram_park.tcl flow/sram_trunk.tcl

.PHONY: floorplan place cts route eco final final-timing check-floorplan check-floorplan-fault

floorplan: $(FLOW_OUT)/floorplan/ambd.def $(FLOW_OUT)/floorplan/ambd.png
place:     $(FLOW_OUT)/place/ambd.def $(FLOW_OUT)/place/ambd.v $(FLOW_OUT)/place/ambd.png
cts:       $(FLOW_RESULTS)/4_cts.odb
route:     $(FLOW_RESULTS)/5_route.odb
eco:       $(ECO_RESULTS)/6_final.gds
final:     $(FLOW_OUT)/final/ambd.def $(FLOW_OUT)/final/ambd.gds $(FLOW_OUT)/final/ambd.v $(FLOW_OUT)/final/ambd.png
final-timing: $(TIMING_DIR)/summary.txt

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(FLOW_WORK)/floorplan.mk: $(FLOW_NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) --out $(FLOW_WORK)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC) | $(FLOW_WORK)/floorplan.mk
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/floorplan.mk $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb flow/pre_global_route.tcl flow/fastroute.tcl flow/decaps.tcl
	$(ORFS) do-route

# ---------------------------------------------------------------------------
# Results for checks and sign-off
# ---------------------------------------------------------------------------

# The layout databases open in laypnr only, so checks and pictures read DEF
$(FLOW_OUT)/floorplan/ambd.def: $(FLOW_RESULTS)/2_floorplan.odb
	@mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/2_floorplan_def.log

$(FLOW_OUT)/place/ambd.def: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/3_place_def.log

$(FLOW_OUT)/place/ambd.v: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(FLOW_LOGS)/3_place_v.log

# ---------------------------------------------------------------------------
# Hold repair on the routed layout
# ---------------------------------------------------------------------------

# Hold is repaired on extracted wires, since the estimates before routing
# read the SRAM data inputs up to 110 ps better than extraction. The repair
# runs between detailed routing and fill, and the stock fill, final report
# and GDS merge then run on its database as a flow variant.
ECO_WORK = $(FLOW_WORK)/eco
# The clock-tree cells' tile and limit, as the tree stage spreads them
# (a grade's settings include config.mk's)
CLOCK_TILE_SETTINGS := $(sort $(shell sed -n 's/^export \(CLOCK_TILE\(_LIMIT\)\?\) *= *\([0-9.]*\) *$$/\1=\3/p' \
                         flow/config.mk $(FLOW_CONFIG)))
ECO_ENV  = SLOW_LIBS="$(CORNER_LIBS_slow)" FAST_LIBS="$(CORNER_LIBS_fast)" \
           PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 AMBD_FLOW=$(abspath flow) ECO_DIR=$(abspath $(ECO_WORK)) \
           CAP_SCALE_slow=$(CAP_SCALE_slow) CAP_SCALE_fast=$(CAP_SCALE_fast) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
           CLOCK_SKEW_TARGET=$(CLOCK_SKEW_TARGET) CLOCK_SKEW_SETUP_FLOOR=$(CLOCK_SKEW_SETUP_FLOOR) \
           CLOCK_SKEW_MAX_SLEW=$(CLOCK_SKEW_MAX_SLEW) CLOCK_SKEW_GATE_SLACK=$(CLOCK_SKEW_GATE_SLACK) \
           $(CLOCK_TILE_SETTINGS) \
           MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 ECO_DESIGN_MARGIN=$(ECO_DESIGN_MARGIN) \
           FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"

$(ECO_WORK)/route.def: $(FLOW_RESULTS)/5_route.odb
	@mkdir -p $(@D)
	ODB_FILE=$(FLOW_RESULTS)/5_2_route.odb DEF_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(ECO_WORK)/route_def.log

$(ECO_WORK)/route.spef: $(ECO_WORK)/route.def flow/extract.tcl flow/timing.mk
	LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$< RCX_RULES=$(RCX_RULES) SPEF_FILE=$@ \
	  $(OPENROAD) -threads $(ECO_THREADS) -exit flow/extract.tcl > $(ECO_WORK)/extract.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/extract.log; exit 1; }

$(ECO_WORK)/route_%.spef: $(ECO_WORK)/route.spef
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAP_SCALE_$*) PF/' $< > $@

$(ECO_WORK)/repaired.odb: $(ECO_WORK)/route_slow.spef $(ECO_WORK)/route_fast.spef flow/eco_hold.tcl flow/rc_corners.tcl \
                          flow/clock_skew_eco.tcl flow/timing.mk $(FLOW_CONFIG)
	$(ECO_ENV) ODB_IN=$(FLOW_RESULTS)/5_2_route.odb SDC_IN=$(FLOW_RESULTS)/1_2_yosys.sdc ODB_OUT=$@ \
	  SPEF_SLOW=$(ECO_WORK)/route_slow.spef SPEF_FAST=$(ECO_WORK)/route_fast.spef \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_hold.tcl > $(ECO_WORK)/eco_hold.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/eco_hold.log; exit 1; }

# A grade may take the stage twice (ECO_ROUNDS = 2). The first round's
# changed nets are routed, the result extracted, and the second round
# measures the clock spread and hold again on those wires, where the first
# had estimates for the nets that it changed. Releases 2.0 and 2.1 take one.
ECO_ROUNDS ?= 1

ifeq ($(ECO_ROUNDS),2)
$(ECO_WORK)/round1.odb: $(ECO_WORK)/repaired.odb flow/eco_route.tcl flow/fastroute.tcl
	$(ECO_ENV) ODB_IN=$< ODB_OUT=$@ \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_route.tcl > $(ECO_WORK)/eco_route1.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/eco_route1.log; exit 1; }

$(ECO_WORK)/round1.def: $(ECO_WORK)/round1.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(ECO_WORK)/round1_def.log

$(ECO_WORK)/round1.spef: $(ECO_WORK)/round1.def flow/extract.tcl flow/timing.mk
	LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$< RCX_RULES=$(RCX_RULES) SPEF_FILE=$@ \
	  $(OPENROAD) -threads $(ECO_THREADS) -exit flow/extract.tcl > $(ECO_WORK)/extract1.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/extract1.log; exit 1; }

$(ECO_WORK)/round1_%.spef: $(ECO_WORK)/round1.spef
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAP_SCALE_$*) PF/' $< > $@

$(ECO_WORK)/repaired2.odb: $(ECO_WORK)/round1_slow.spef $(ECO_WORK)/round1_fast.spef flow/eco_hold.tcl
	$(ECO_ENV) ECO_SECOND_ROUND=1 ODB_IN=$(ECO_WORK)/round1.odb SDC_IN=$(FLOW_RESULTS)/1_2_yosys.sdc ODB_OUT=$@ \
	  SPEF_SLOW=$(ECO_WORK)/round1_slow.spef SPEF_FAST=$(ECO_WORK)/round1_fast.spef \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_hold.tcl > $(ECO_WORK)/eco_hold2.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/eco_hold2.log; exit 1; }

# A grade may end with a fix round (ECO_FIX = 1) on the second round's
# routed and extracted wires, with no balancing and no power recovery: the
# leaf moves for the clock slew at registers (ECO_FIX_CLOCK_SLEW), slew and
# load repair with ECO_FIX_DESIGN_MARGIN percent in hand, and hold repair
ECO_FIX ?= 0
ECO_FIX_DESIGN_MARGIN ?= $(ECO_DESIGN_MARGIN)
ECO_FIX_CLOCK_SLEW    ?=

ifeq ($(ECO_FIX),1)
$(ECO_WORK)/round2.odb: $(ECO_WORK)/repaired2.odb flow/eco_route.tcl flow/fastroute.tcl
	$(ECO_ENV) ODB_IN=$< ODB_OUT=$@ \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_route.tcl > $(ECO_WORK)/eco_route2.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/eco_route2.log; exit 1; }

$(ECO_WORK)/round2.def: $(ECO_WORK)/round2.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(ECO_WORK)/round2_def.log

$(ECO_WORK)/round2.spef: $(ECO_WORK)/round2.def flow/extract.tcl flow/timing.mk
	LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$< RCX_RULES=$(RCX_RULES) SPEF_FILE=$@ \
	  $(OPENROAD) -threads $(ECO_THREADS) -exit flow/extract.tcl > $(ECO_WORK)/extract2.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/extract2.log; exit 1; }

$(ECO_WORK)/round2_%.spef: $(ECO_WORK)/round2.spef
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAP_SCALE_$*) PF/' $< > $@

$(ECO_WORK)/repaired3.odb: $(ECO_WORK)/round2_slow.spef $(ECO_WORK)/round2_fast.spef flow/eco_hold.tcl
	$(ECO_ENV) ECO_SECOND_ROUND=1 ECO_FIX_ROUND=1 ECO_DESIGN_MARGIN=$(ECO_FIX_DESIGN_MARGIN) \
	  CLOCK_PIN_SLEW=$(ECO_FIX_CLOCK_SLEW) ODB_IN=$(ECO_WORK)/round2.odb SDC_IN=$(FLOW_RESULTS)/1_2_yosys.sdc ODB_OUT=$@ \
	  SPEF_SLOW=$(ECO_WORK)/round2_slow.spef SPEF_FAST=$(ECO_WORK)/round2_fast.spef \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_hold.tcl > $(ECO_WORK)/eco_hold3.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/eco_hold3.log; exit 1; }

ECO_REPAIRED = $(ECO_WORK)/repaired3.odb
else
ECO_REPAIRED = $(ECO_WORK)/repaired2.odb
endif
else
ECO_REPAIRED = $(ECO_WORK)/repaired.odb
endif

$(ECO_RESULTS)/5_route.odb: $(ECO_REPAIRED) flow/eco_route.tcl flow/fastroute.tcl
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ENV) ODB_IN=$< ODB_OUT=$@ \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_route.tcl > $(ECO_WORK)/eco_route.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/eco_route.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

# The layout databases open in laypnr only, so checks and pictures read DEF
$(FLOW_OUT)/final/ambd.def: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(FLOW_OUT)/final/ambd.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_OUT)/final/ambd.v: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.v $@

# ---------------------------------------------------------------------------
# Routed timing as sign-off reads it
# ---------------------------------------------------------------------------

# laypnr's extraction gives 9% more capacitance than OpenROAD's with the same
# rules deck, which sign-off uses, so the open tool extracts here.
FINAL_DEF = $(FLOW_OUT)/final/ambd.def

$(TIMING_DIR)/ambd.spef: $(FINAL_DEF) flow/extract.tcl flow/timing.mk
	@mkdir -p $(@D)
	LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$< RCX_RULES=$(RCX_RULES) SPEF_FILE=$@ \
	  $(OPENROAD) -threads $(ECO_THREADS) -exit flow/extract.tcl > $(TIMING_DIR)/extract.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/extract.log; exit 1; }

$(TIMING_DIR)/ambd_%.spef: $(TIMING_DIR)/ambd.spef
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAP_SCALE_$*) PF/' $< > $@

mode_of   = $(word 1,$(subst _, ,$1))
corner_of = $(word 2,$(subst _, ,$1))
TIMING_RUNS = $(foreach m,$(TIMING_MODES),$(foreach c,slow fast,$(TIMING_DIR)/$(m)_$(c).txt))

$(TIMING_DIR)/%.txt: $(TIMING_DIR)/ambd_slow.spef $(TIMING_DIR)/ambd_fast.spef flow/final_timing.tcl \
                     $(wildcard constraints/*.sdc)
	LIBS="$(CORNER_LIBS_$(call corner_of,$*))" LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(FINAL_DEF) \
	  SPEF_FILE=$(TIMING_DIR)/ambd_$(call corner_of,$*).spef MODE_SDC=$(SDC_PREFIX)$(call mode_of,$*).sdc \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) REPORT_FILE=$@.tmp \
	  $(LAYPNR) -threads 4 -exit flow/final_timing.tcl > $(TIMING_DIR)/$*.log 2>&1 \
	  || { rm -f $@.tmp; tail -20 $(TIMING_DIR)/$*.log; exit 1; }
	mv $@.tmp $@

$(TIMING_DIR)/summary.txt: $(TIMING_RUNS)
	cat $^ > $@
	cat $@

%/ambd.png: %/ambd.def flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< TECH_LEF=$(word 1,$(FLOW_LEFS)) SC_LEF=$(word 2,$(FLOW_LEFS)) \
	  ADDITIONAL_LEFS="$(wordlist 3,$(words $(FLOW_LEFS)),$(FLOW_LEFS))" \
	  $(OPENROAD) -gui -no_init flow/pictures.tcl > $*/picture.log 2>&1

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --netlist $(FLOW_NETLIST) \
                  $(addprefix --lef ,$(FLOW_LEFS)) --config $(FLOW_CONFIG)

check-floorplan: $(FLOW_OUT)/place/ambd.def
	$(CHECK_FLOORPLAN) --def $<

# A copy of the placed DEF with soft-bit SRAM 5 one row north must fail
check-floorplan-fault: $(FLOW_OUT)/place/ambd.def
	awk '$$1 == "-" && $$2 ~ /u_softbuf.u_sram5.u_macro$$/ && $$5 == "FIXED" { $$8 += 3780 } { print }' \
	  $< > $(FLOW_WORK)/fault_place.def
	@if $(CHECK_FLOORPLAN) --def $(FLOW_WORK)/fault_place.def > $(FLOW_WORK)/fault_place.log; then \
	  echo "check-floorplan-fault: the moved SRAM passed the check"; exit 1; \
	else \
	  grep '^FAIL' $(FLOW_WORK)/fault_place.log; \
	  echo "check-floorplan-fault: the moved SRAM failed the check, as it must"; \
	fi
