#!/bin/bash
# ============================================================================
# signoff.sh
# Whole sign-off and the project's own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# step NAME COMMAND...
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# The sign-off command passes with exit 0 and a verdict line; OPEN means
# that every failure stands in signoff/pending with its figure.
whole_signoff() {
  local log=build/signoff/whole.log
  signoff run signoff/runnel_mbist.toml -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_RECORD:+--record} \
    --out build/signoff/runnel_mbist 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF \(PASS\|OPEN\)" "$log"
}

mkdir -p build/signoff

# Own checks of the routed layout, then the sign-off command
for target in $OWN_CHECKS; do
  step "$target" make --no-print-directory "$target"
done
step signoff whole_signoff

echo "signoff: $passed passed, $failed failed${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
