#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh    Continuous-integration sequence of the ambd level
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"
exec 3>&1

# One timed step
step() {
  local lane=$1 label=$2
  shift 2
  local start=$SECONDS verdict=pass
  echo
  echo "=== $label"
  "$@" || verdict=FAIL
  printf '%-10s %4d s  %-4s  %s\n' "$lane" $((SECONDS - start)) "$verdict" "$label" \
    | tee -a "$LOG_DIR/times.txt" >&3
  [ "$verdict" = pass ]
}

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------

# Revision 2.1's copy as the mutant stand-ins read it
STAND_IN_VARS=(CHECK_RTL=build/revision_2_1/rtl CHECK_DESIGN=eco/revision_2_1/design.json
               CHECK_DIR=build/revision_2_1/checks CHECK_SCRATCH=build/revision_2_1/checks-work)

# Testbenches, mutation check and simulated stand-ins
simulation_lane() {
  step simulation "lock, design and testbench of release 2.0 on rtl/ and tb/" make bench &&
  step simulation "lock, design and testbench of revision 2.1 on the patched copy" make bench-2-1 &&
  step simulation "lock, design and testbench of the 125 MHz grade" make bench-125 &&
  step simulation "mutants of revision 2.1's draw" make mutants-2-1 &&
  step simulation "simulated stand-ins for revision 2.1's surviving mutants" \
    make mutant-gates mutant-gates-fault "${STAND_IN_VARS[@]}"
}

# Release 2.0's layout
layout_2_0() {
  step layout "synthesis of release 2.0" make synth &&
  step layout "floorplan and global placement of release 2.0" make place &&
  step layout "equivalence of the placed netlist with rtl/" make equiv-place &&
  step layout "early sign-off of the placed layout" make early &&
  step layout "placement checks of the placed layout" make place-checks &&
  step layout "floorplan and scan check" make check-floorplan &&
  step layout "floorplan check fault target" make check-floorplan-fault
}

# The 125 MHz grade's layout
layout_125() {
  step layout "synthesis of the 125 MHz grade" make synth-125 &&
  step layout "floorplan and global placement of the 125 MHz grade" make place-125 &&
  step layout "equivalence of the grade's placed netlist with its RTL" make equiv-place-125 &&
  step layout "early sign-off of the grade's placed layout" make early-125 &&
  step layout "placement checks of the grade's placed layout" make place-checks-125 &&
  step layout "floorplan and scan check of the grade" make check-floorplan-125 &&
  step layout "floorplan check fault target of the grade" make check-floorplan-fault-125
}

# Proved stand-ins
proofs() {
  step layout "proved stand-ins for revision 2.1's surviving mutants" \
    make mutant-skid mutant-skid-fault mutant-read-last mutant-read-last-fault \
      mutant-read-last-others mutant-read-last-trace mutant-candidate-bank mutant-candidate-bank-fault \
      mutant-candidate-bank-others mutant-candidate-bank-trace "${STAND_IN_VARS[@]}"
}

# The proofs run on one thread each, so they follow the two layouts in this
# lane rather than lengthen the simulation lane. Each of the three parts runs
# even when another fails, so that one CI run reports all of them.
layout_lane() {
  local status=0
  layout_2_0 || status=1
  layout_125 || status=1
  proofs || status=1
  return $status
}

# ---------------------------------------------------------------------------
# Sequence
# ---------------------------------------------------------------------------

step setup "reference model" make test-model

# Both lanes read revision 2.1's copy, so it is written once before they
# start, to avoid two makes patching the same folder
step setup "revision 2.1's patched copy" make revision-2-1-sources

# Each lane runs in a process group of its own, so that an interrupt can
# stop it together with its makes. The simulation lane uses about 4 cores
# and the layout lane at most 8, within the machine's 15.
set -m
simulation_lane > "$LOG_DIR/simulation.log" 2>&1 &
simulation_pid=$!
layout_lane > "$LOG_DIR/layout.log" 2>&1 &
layout_pid=$!
trap 'kill -- -$simulation_pid -$layout_pid 2>/dev/null; exit 130' INT TERM

simulation_status=0
wait $simulation_pid || simulation_status=$?
layout_status=0
wait $layout_pid || layout_status=$?
trap - INT TERM

# ---------------------------------------------------------------------------
# Logs and verdict
# ---------------------------------------------------------------------------

for lane in simulation layout; do
  echo
  echo "################ $lane lane"
  cat "$LOG_DIR/$lane.log"
done

echo
echo "################ step times"
cat "$LOG_DIR/times.txt"
echo "wall time $SECONDS s"

echo
if [ $simulation_status -ne 0 ] || [ $layout_status -ne 0 ]; then
  echo "CI FAIL (simulation lane $simulation_status, layout lane $layout_status)"
  exit 1
fi
echo "CI PASS"
