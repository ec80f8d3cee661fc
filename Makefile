# ---------------------------------------------------------------------------
# Makefile    AMBD build, test and sign-off targets
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   := build
SIGNOFF := signoff run signoff/ambd.toml
SIGNOFF_2_1 := signoff run signoff/ambd_2_1.toml

# Release 2.0's layout, the frozen design
LAYOUT_2_0 := build/final

# Revision 2.1, the metal-only ECO on it
include eco/revision_2_1/revision_2_1.mk
LAYOUT_2_1 := $(REV_DIR)/final

# The 125 MHz grade, a layout of revision 2.1's copy at 8.00 ns
include grade_125/grade_125.mk

# The layout, RTL and design file that the checks judge: release 2.0's
# unless a target below names revision 2.1's
LAYOUT_DIR   ?= $(LAYOUT_2_0)
CHECK_RTL    ?= rtl
CHECK_DESIGN ?= design.json


.PHONY: all tables cases test-model bench bench-2-1 mutants mutants-2-1 early place-checks ci \
        signoff release own-checks own-checks-2-0 own-checks-2-1 own-checks-release \
        ir-map handoff-all clean

all: final final-2-1 final-125

# ---------------------------------------------------------------------------
# Generated tables and test cases
# ---------------------------------------------------------------------------

tables:
	$(PYTHON) model/rate_match.py

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q tests

# ---------------------------------------------------------------------------
# Testbench and function checks
# ---------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff/mutants

# Revision 2.1's testbench and mutants on the patched copy
bench-2-1: $(REV_STAMP)
	$(SIGNOFF_2_1) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_2_1

mutants-2-1: $(REV_STAMP)
	$(SIGNOFF_2_1) --only mutants --out $(BUILD)/signoff/mutants_2_1

# ---------------------------------------------------------------------------
# Synthesis and layout (tool commands live in tools/)
# ---------------------------------------------------------------------------

include tools/tools.mk
include tools/flow.mk
include tools/revision_2_1.mk
include tools/grade_125.mk
include tools/checks.mk
include scripts/checks.mk
include scripts/read_last.mk
include scripts/candidate_bank.mk
include scripts/handoff.mk
include tools/handoff.mk
include tools/record.mk
include scripts/ir.mk
include tools/power.mk
include scripts/power.mk
include grade_125/checks_125.mk
include grade_125/handoff_125.mk

early: place
	$(SIGNOFF) --early $(BUILD)/place/ambd.def --out $(BUILD)/signoff/early

# Legal placement, macros inside the die and on the grid, every supply pin
# on a supply net that can be fed, judged on the placed layout
place-checks: place
	$(SIGNOFF) -D layout=$(BUILD)/place/ambd.def --only placement,macros,grid --out $(BUILD)/signoff/place

# ---------------------------------------------------------------------------
# Continuous integration and sign-off
# ---------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# The three configurations are judged side by side, each in its own
# folder, and each log is printed once all have ended
SIGNOFF_ALL = \
	mkdir -p $(BUILD)/signoff; \
	$(SIGNOFF) $(1) --out $(BUILD)/signoff/ambd > $(BUILD)/signoff/ambd.log 2>&1 & first=$$!; \
	$(SIGNOFF_2_1) $(1) --out $(BUILD)/signoff/ambd_2_1 > $(BUILD)/signoff/ambd_2_1.log 2>&1 & second=$$!; \
	$(SIGNOFF_125) $(1) --out $(BUILD)/signoff/ambd_125 > $(BUILD)/signoff/ambd_125.log 2>&1 & third=$$!; \
	wait $$first; status_2_0=$$?; wait $$second; status_2_1=$$?; wait $$third; status_125=$$?; \
	cat $(BUILD)/signoff/ambd.log $(BUILD)/signoff/ambd_2_1.log $(BUILD)/signoff/ambd_125.log; \
	test $$status_2_0 -eq 0 -a $$status_2_1 -eq 0 -a $$status_125 -eq 0

# The whole sign-off of the three layouts, then the project's own checks,
# which run whatever the sign-off's verdict, so that one run reports both
signoff: final final-2-1 final-125 final-timing-125
	$(call SIGNOFF_ALL,); status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The same at the release bars, under which no item may be open
release: final final-2-1 final-125 final-timing-125
	$(call SIGNOFF_ALL,--release); status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Revision 2.1's layout, copy, timing and sign-off run
REV_VARS = LAYOUT_DIR=$(LAYOUT_2_1) FINAL_DEF=$(LAYOUT_2_1)/ambd.def TIMING_DIR=$(REV_DIR)/timing \
           CHECK_RTL=$(REV_DIR)/rtl CHECK_DESIGN=$(REV_DESIGN) \
           CHECK_DIR=$(REV_DIR)/checks CHECK_SCRATCH=$(REV_DIR)/checks-work \
           POWER_DIR=$(REV_DIR)/power_idle POWER_SCRATCH=$(REV_DIR)/power-work POWER_NAME=ambd_2_1 \
           SIGNOFF_RUN=$(BUILD)/signoff/ambd_2_1 IR_DIR=$(REV_DIR)/ir IR_SCRATCH=$(REV_DIR)/ir-work \
           RECORD_DIR=$(REV_DIR)/records/timing RECORD_SCRATCH=$(REV_DIR)/record-work/timing \
           HANDOFF_DIR=$(BUILD)/handoff HANDOFF_SCRATCH=$(REV_DIR)/handoff-work \
           HANDOFF_CHECK=$(REV_DIR)/checks/handoff

own-checks-2-0:
	$(MAKE) --no-print-directory own-checks-set

own-checks-2-1: $(REV_STAMP)
	$(MAKE) --no-print-directory own-checks-set OWN_CHECKS="$(LAYOUT_CHECKS) $(READ_LAST_CHECKS) $(CANDIDATE_BANK_CHECKS)" $(REV_VARS)

own-checks-release:
	$(MAKE) --no-print-directory own-checks-set OWN_CHECKS="$(RELEASE_CHECKS)"

# The four sets run side by side, each printing its output when it ends.
# Revision 2.1's copy is written first, so that no other goal of the same
# call patches it while two of the sets read it.
own-checks: $(REV_STAMP)
	$(MAKE) --no-print-directory -k -j4 -O own-checks-2-0 own-checks-2-1 own-checks-125 own-checks-release

# ---------------------------------------------------------------------------
# Views for chip integration
# ---------------------------------------------------------------------------

# Drop maps of both rails from revision 2.1's last whole sign-off run
ir-map:
	$(PYTHON) scripts/ir_map.py --ir $(BUILD)/signoff/ambd_2_1/ir --die 2142.24 1364.58 --out $(REV_DIR)/ir

# Views of revision 2.1, the current release, from its last sign-off run
handoff-all:
	$(MAKE) --no-print-directory handoff check-handoff $(REV_VARS)

clean:
	rm -rf $(BUILD)/*
