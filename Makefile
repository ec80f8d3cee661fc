# ---------------------------------------------------------------------------
# Makefile    AMBD build, test and sign-off targets
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   := build
SIGNOFF := signoff run signoff/ambd.toml

.PHONY: all tables cases test-model bench mutants early place-checks ci signoff release ir-map handoff-all clean

all: final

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

# ---------------------------------------------------------------------------
# Synthesis and layout (tool commands live in tools/)
# ---------------------------------------------------------------------------

include scripts/base.mk
include tools/tools.mk
include tools/flow.mk
include tools/checks.mk
include scripts/checks.mk
include scripts/handoff.mk
include tools/handoff.mk
include tools/record.mk
include scripts/ir.mk
include tools/power.mk
include scripts/power.mk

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

# The whole sign-off, then the project's own checks that it does not make
signoff: final
	$(SIGNOFF) --out $(BUILD)/signoff/ambd
	$(MAKE) own-checks

# The same at the release bars, under which no item may be open
release: final
	$(SIGNOFF) --release --out $(BUILD)/signoff/ambd
	$(MAKE) own-checks

# Drop maps of both rails from the last whole sign-off run
ir-map:
	$(PYTHON) scripts/ir_map.py --ir $(BUILD)/signoff/ambd/ir --die 2142.24 1364.58 --out $(BUILD)/ir

# Views for chip integration, from the last whole sign-off run
handoff-all: handoff check-handoff

clean:
	rm -rf $(BUILD)/*
