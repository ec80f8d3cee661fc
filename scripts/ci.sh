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

step "lock, design and testbench of release 2.0 on rtl/ and tb/"
make bench

step "lock, design and testbench of revision 2.1 on the patched copy"
make bench-2-1

step "mutants of revision 2.1's draw"
make mutants-2-1

step "stand-ins for the mutants that revision 2.1's draw leaves"
make mutant-skid mutant-skid-fault mutant-gates mutant-gates-fault \
  mutant-read-last mutant-read-last-fault mutant-read-last-others mutant-read-last-trace \
  CHECK_RTL=build/revision_2_1/rtl CHECK_DESIGN=eco/revision_2_1/design.json \
  CHECK_DIR=build/revision_2_1/checks CHECK_SCRATCH=build/revision_2_1/checks-work

step "synthesis, floorplan and global placement"
make place

step "equivalence of the placed netlist with rtl/"
make equiv-place

step "early sign-off of the placed layout"
make early
make place-checks

step "floorplan and scan targets"
make check-floorplan
make check-floorplan-fault

echo
echo "CI PASS"
