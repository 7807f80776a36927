#!/bin/bash
# ============================================================================
# signoff.sh
# Whole sign-off and the project's own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# The sign-off command passes with exit 0 and a verdict line; OPEN means
# that every failure stands in signoff/pending with its figure.
whole_signoff() {
  signoff_step build/signoff/whole.log "PASS\|OPEN" run signoff/runnel_mbist.toml \
    -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_RECORD:+--record} --out build/signoff/runnel_mbist
}

mkdir -p build/signoff

# Own checks of the routed layout, then the sign-off command
for target in $OWN_CHECKS; do
  step "$target" make --no-print-directory "$target"
done
step signoff whole_signoff

echo "signoff: $passed passed, $failed failed${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
