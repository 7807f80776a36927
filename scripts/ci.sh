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

# Function at 1.3 GHz: lock, design.json, the twelve bench runs at 769 ps,
# coverage, mutants and the goals, whose die area comes from the placed
# layout's outline
placed=build/flow/results/asap7/runnel_mbist/base/3_place.def
step function signoff_step build/ci/function.log "PASS\|PARTIAL" run signoff/runnel_mbist_1300.toml \
  --only lock,design,bench,coverage,mutants,placement,goals -D layout=$placed -j 8 --out build/signoff/function
# Function at 1.125 GHz: the bench runs at 888 ps and the goals. Coverage
# and mutants at this grade are judged by make signoff.
step design-1125 make --no-print-directory design-1125
step function-1125 signoff_step build/ci/function_1125.log "PASS\|PARTIAL" run signoff/runnel_mbist.toml \
  --only lock,design,bench,placement,goals -D layout=$placed -j 8 --out build/signoff/function_1125
# Constraints and taps of the placed layout in every mode and corner, at
# each grade
step early signoff_step build/ci/early.log "PASS\|PARTIAL" run signoff/runnel_mbist_1300.toml \
  --early $placed -j 8 --out build/signoff/early
step early-1125 signoff_step build/ci/early_1125.log "PASS\|PARTIAL" run signoff/runnel_mbist.toml \
  --early $placed -j 8 --out build/signoff/early_1125

# Floorplan and scan targets of the placed layout
step targets make --no-print-directory targets

echo
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
