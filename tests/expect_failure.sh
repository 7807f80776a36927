# ============================================================================
# expect_failure.sh
# Counting of a check's expected failures
# ============================================================================

passed=0
failed=0

# expect_failure NAME STATUS LOG PATTERN...
expect_failure() {
  local name=$1 status=$2 log=$3
  shift 3
  local absent=""
  for pattern in "$@"; do
    grep -q -- "$pattern" "$log" || absent="$absent '$pattern'"
  done
  if [ "$status" -ne 0 ] && [ -z "$absent" ]; then
    passed=$((passed + 1))
    echo "PASS  $name: exit $status"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: exit $status, not found:${absent:- none}"
  fi
}
