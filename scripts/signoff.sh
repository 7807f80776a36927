#!/bin/bash
# ============================================================================
# signoff.sh
# Whole sign-off of both releases and the project's own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# The sign-off command passes with exit 0 and a verdict line; OPEN means
# that every failure stands in signoff/pending with its figure.
# whole_signoff CONFIGURATION
whole_signoff() {
  local name=$1
  signoff_step "build/signoff/$name.log" "PASS\|OPEN" run "signoff/$name.toml" \
    -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_RECORD:+--record} --out "build/signoff/$name"
}

mkdir -p build/signoff

# Release 1.0: own checks of its layout, then the sign-off command
for target in $OWN_CHECKS; do
  step "$target" make --no-print-directory "$target"
done
step signoff whole_signoff runnel_mbist

# Release 1.1: the refresh ECO on release 1.0's routed database, its frozen
# table against the committed one, its own checks and its sign-off
step eco make --no-print-directory eco-gds
step eco-frozen-check make --no-print-directory eco-frozen-check
for target in $ECO_OWN_CHECKS; do
  step "$target (1.1)" make --no-print-directory CHECK_VARIANT=refresh "$target"
done
step "signoff (1.1)" whole_signoff runnel_mbist_refresh

echo "signoff: $passed passed, $failed failed${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
