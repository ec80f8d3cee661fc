# ---------------------------------------------------------------------------
# grade_125.mk    Paths and layout targets of the 125 MHz grade
# ---------------------------------------------------------------------------

# The grade builds revision 2.1's patched copy at 8.00 ns into a folder of
# its own, with its own constraints and flow settings
GRADE_DIR    := build/ambd_125
GRADE_SDC    := constraints/ambd_125_
GRADE_CONFIG := flow/config_125.mk
GRADE_DESIGN := grade_125/design.json
GRADE_LAYOUT := $(GRADE_DIR)/final
GRADE_NET    := $(GRADE_DIR)/synth/ambd.v
GRADE_FLOW_SDC := $(GRADE_DIR)/synth/ambd.sdc

# Stage targets of the shared flow, pointed at the grade's folders.
# - The buffer above a late register's gate may take a size where every
#   gate below it keeps 2.0 ns of enable slack (the APB gates' enables have
#   a 20 ns period). The setup floor of that stage is release 2.0's.
# - The stage on the routed database runs twice. In the first grade layout
#   that sign-off judged (run R39) the routing of its changes widened the
#   spread from 0.121 ns to 0.173 ns, where release 2.0's widened 0.12 to
#   0.144, and a tighter aim of 0.09 ns reached only 0.130 ns before routing
#   (R40). The second round narrows it again on the first round's wires.
# - The stage repairs slew and load with 10% of each limit in hand. R39 left
#   two pins 1.5% over the slew limit and two 3 to 4% over the capacitance
#   limit with none, and R50 one pin 9% over the capacitance limit with 10%,
#   after the routing of its neighbours' changes.
# - A fix round follows on the second round's routed wires: slew and load
#   repair with 20% in hand, and the leaf buffer of any register whose clock
#   slew is over 0.17 ns at the slow corner moves to the middle of its
#   registers (sign-off's 150 ps at the typical corner was 0.186 ns at the
#   slow corner on the pin that broke it in R51). It neither balances nor
#   recovers power: moving leaves before the tree was balanced (R55) or
#   before the second round's balance (R56) changed the repairs that
#   followed and cost up to 0.35 ns of setup.
GRADE_FLOW_VARS = FLOW_WORK=$(GRADE_DIR)/flow FLOW_OUT=$(GRADE_DIR) FLOW_NETLIST=$(GRADE_NET) \
                  FLOW_SDC=$(GRADE_FLOW_SDC) FLOW_CONFIG=$(GRADE_CONFIG) SDC_PREFIX=$(GRADE_SDC) \
                  ECO_ROUNDS=2 ECO_DESIGN_MARGIN=10 CLOCK_SKEW_GATE_SLACK=2.0 \
                  ECO_FIX=1 ECO_FIX_DESIGN_MARGIN=20 ECO_FIX_CLOCK_SLEW=0.17

# Each target below reaches the grade's stages through a make of its own,
# which knows nothing of the others in the same call. Two of them side by
# side under -j would build the same stamps and stages at once, so each holds
# the lock of the grade's folder while its make runs.
GRADE_LOCK = flock $(GRADE_DIR)/flow.lock

.PHONY: floorplan-125 place-125 cts-125 route-125 final-125 final-timing-125

floorplan-125: $(GRADE_NET) $(GRADE_FLOW_SDC)
	$(GRADE_LOCK) $(MAKE) --no-print-directory floorplan $(GRADE_FLOW_VARS)

place-125: $(GRADE_NET) $(GRADE_FLOW_SDC)
	$(GRADE_LOCK) $(MAKE) --no-print-directory place $(GRADE_FLOW_VARS)

cts-125: $(GRADE_NET) $(GRADE_FLOW_SDC)
	$(GRADE_LOCK) $(MAKE) --no-print-directory cts $(GRADE_FLOW_VARS)

route-125: $(GRADE_NET) $(GRADE_FLOW_SDC)
	$(GRADE_LOCK) $(MAKE) --no-print-directory route $(GRADE_FLOW_VARS)

final-125: $(GRADE_NET) $(GRADE_FLOW_SDC)
	$(GRADE_LOCK) $(MAKE) --no-print-directory final $(GRADE_FLOW_VARS)

final-timing-125: final-125
	$(GRADE_LOCK) $(MAKE) --no-print-directory final-timing $(GRADE_FLOW_VARS)

# ---------------------------------------------------------------------------
# Function and early checks of the grade
# ---------------------------------------------------------------------------

SIGNOFF_125 := signoff run signoff/ambd_125.toml

.PHONY: bench-125 mutants-125 early-125 place-checks-125 check-floorplan-125 check-floorplan-fault-125

bench-125: $(REV_STAMP)
	$(SIGNOFF_125) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_125

mutants-125: $(REV_STAMP)
	$(SIGNOFF_125) --only mutants --out $(BUILD)/signoff/mutants_125

early-125: place-125
	$(SIGNOFF_125) --early $(GRADE_DIR)/place/ambd.def --out $(BUILD)/signoff/early_125

place-checks-125: place-125
	$(SIGNOFF_125) -D layout=$(GRADE_DIR)/place/ambd.def --only placement,macros,grid --out $(BUILD)/signoff/place_125

check-floorplan-125: place-125
	$(GRADE_LOCK) $(MAKE) --no-print-directory check-floorplan $(GRADE_FLOW_VARS)

check-floorplan-fault-125: place-125
	$(GRADE_LOCK) $(MAKE) --no-print-directory check-floorplan-fault $(GRADE_FLOW_VARS)

# ---------------------------------------------------------------------------
# Worst path of each class and each SRAM's launch
# ---------------------------------------------------------------------------

# The grade's routed layout by default; any layout with its extracted
# parasitics can be named, such as release 2.1's under the grade's
# constraints. The files are taken as they stand and never remade here.
CLASS_LAYOUT ?= $(GRADE_LAYOUT)
CLASS_TIMING ?= $(GRADE_DIR)/timing
CLASS_OUT    ?= $(GRADE_DIR)/classes

.PHONY: timing-classes

timing-classes:
	@mkdir -p $(CLASS_OUT)
	@for mode in func mbist; do \
	  LIB_FILES="$(CORNER_LIBS_slow)" LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(CLASS_LAYOUT)/ambd.def \
	    SPEF_FILE=$(CLASS_TIMING)/ambd_slow.spef MODE_SDC=$(GRADE_SDC)$$mode.sdc REPORT_FILE=$(CLASS_OUT)/$$mode.tsv \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/timing_classes.tcl > $(CLASS_OUT)/$$mode.log 2>&1 \
	    || { tail -20 $(CLASS_OUT)/$$mode.log; exit 1; }; \
	  echo "== $$mode, slow corner, $(CLASS_LAYOUT)"; column -t -s "$$(printf '\t')" $(CLASS_OUT)/$$mode.tsv; \
	done
