# ============================================================================
# steps.sh
# Counted steps for the CI and sign-off scripts
# ============================================================================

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

# A signoff run passes only with an exit code of 0 and one of the verdict
# lines given.
# signoff_step LOG VERDICTS ARGUMENTS...
signoff_step() {
  local log=$1 verdicts=$2
  shift 2
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF \($verdicts\)" "$log"
}
