#!/bin/bash
# ============================================================================
# ci.sh
# Continuous integration steps with a closing count
# ============================================================================

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/ci

# Reference model and its generated scenarios
step model python3 -m unittest discover -s model -p 'test_*.py'
step cases python3 tests/cases/generate.py --check

# The floorplan check, seen to fail on each bad layout
step targets-test tclsh tests/check_targets_test.tcl

# Feed point and layout figure scripts on a small layout, good and bad
step layout-scripts-test bash tests/layout_scripts_test.sh

# Synthesis, floorplan, placement, placed checks and equivalence with the RTL
step flow make ci-flow

# Function: lock, design.json, the twelve bench runs, coverage, mutants and
# the goals, whose die area comes from the placed layout's outline
step function signoff_step build/ci/function.log "PASS\|OPEN\|PARTIAL" run signoff/runnel_mbist.toml \
  --only lock,design,bench,coverage,mutants,placement,goals \
  -D layout=build/flow/results/asap7/runnel_mbist/base/3_place.def -j 8 --out build/signoff/function

# Function of release 1.1: the patched RTL and testbench of eco/ on their
# copies, lock, design.json, the bench runs and coverage
step eco-rtl make --no-print-directory eco-rtl
step function-1.1 signoff_step build/ci/function_refresh.log "PASS\|OPEN\|PARTIAL" \
  run signoff/runnel_mbist_refresh.toml --only lock,design,bench,coverage -j 8 --out build/signoff/function_refresh

# Constraints and taps of the placed layout in every mode and corner
step early signoff_step build/ci/early.log "PASS\|OPEN\|PARTIAL" run signoff/runnel_mbist.toml \
  --early build/flow/results/asap7/runnel_mbist/base/3_place.def -j 8 --out build/signoff/early

# Floorplan and scan targets of the placed layout
step targets make --no-print-directory targets

echo
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
