#!/bin/bash
# ============================================================================
# signoff.sh
# Whole sign-off at both speed grades and the project's own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# The sign-off command passes with exit 0 and the verdict SIGNOFF PASS.
# OPEN, a failure that stands in signoff/pending, does not pass.
# whole_signoff CONFIGURATION
whole_signoff() {
  local name=$1
  signoff_step "build/signoff/$name.log" "PASS" run "signoff/$name.toml" \
    -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_RECORD:+--record} --out "build/signoff/$name"
}

mkdir -p build/signoff

# Own checks of the layout, then those that read a grade's constraints at
# both grades
for target in $OWN_CHECKS; do
  step "$target" make --no-print-directory "$target"
done
for grade in 1300 1125; do
  for target in $GRADE_CHECKS; do
    step "$target ($grade)" make --no-print-directory CHECK_GRADE=$grade "$target"
  done
done

# The sign-off command on the one layout at each grade
step signoff-1300 whole_signoff runnel_mbist_1300
step design-1125 make --no-print-directory design-1125
step signoff-1125 whole_signoff runnel_mbist

echo "signoff: $passed passed, $failed failed${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
