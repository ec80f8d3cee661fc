#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh    Continuous-integration sequence of the ambd level
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

step() {
  echo
  echo "=== $1"
}

step "reference model"
make test-model

step "lock, design and testbench"
make bench
make mutants

step "stand-ins for the mutants that the release draw leaves"
make mutant-skid mutant-skid-fault mutant-gates mutant-gates-fault

step "synthesis, floorplan and global placement"
make place

step "equivalence of the placed netlist with the RTL"
make equiv-place

step "early sign-off of the placed layout"
make early
make place-checks

step "floorplan and scan targets"
make check-floorplan
make check-floorplan-fault

echo
echo "CI PASS"
