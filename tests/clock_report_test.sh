#!/bin/bash
# ============================================================================
# clock_report_test.sh
# Clock report against tightened limits and a missing layout
# ============================================================================

# Run by 'make clock-report-test', which sets the report's inputs.

set -u

mkdir -p "$REPORT_DIR"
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

# ----------------------------------------------------------------------------
# Limits below the measured figures
# ----------------------------------------------------------------------------

# A write window of 28 ps leaves 21 ps after uncertainty, less than either
# lane's spread. The read window is widened, which asks more of the capture
# paths.
log=$REPORT_DIR/tightened.log
SKEW_LIMIT_PS=1 INSERTION_LIMIT_PS=50 WRITE_WINDOW_PS=28 READ_WINDOW_PS=1000 \
  $CLOCK_REPORT > "$log" 2>&1
expect_failure "tightened limits" $? "$log" \
  "^Miss: SS clk_core skew" "^Miss: SS clk_core insertion" \
  "^Miss: SS rclk0 skew" "^Miss: SS rclk1 insertion" \
  "^Miss: SS write lane 0:" "^Miss: SS write lane 1:" \
  "^Miss: SS read lane 0: .* holds" "^Miss: SS read lane 1: .* sets up" \
  "^Clock report: SS [0-9]* misses"

# ----------------------------------------------------------------------------
# Missing layout
# ----------------------------------------------------------------------------

log=$REPORT_DIR/missing.log
ROUTED_DEF=$REPORT_DIR/missing.def $CLOCK_REPORT > "$log" 2>&1
expect_failure "missing layout" $? "$log" "^Error: cannot read .*missing.def"

echo "clock report test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
