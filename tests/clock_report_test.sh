#!/bin/bash
# ============================================================================
# clock_report_test.sh
# Clock report against tightened limits and a missing layout
# ============================================================================

# Run by 'make clock-report-test', which sets the report's inputs.

set -u

mkdir -p "$REPORT_DIR"
source "$(dirname "$0")/expect_failure.sh"

# ----------------------------------------------------------------------------
# Limits below the measured figures
# ----------------------------------------------------------------------------

# A write window of 28 ps leaves 21 ps after uncertainty, less than either
# lane's spread. The read window is widened, which asks more of the capture
# paths.
log=$REPORT_DIR/tightened.log
SKEW_LIMIT_PS=1 INSERTION_LIMIT_PS=50 WRITE_WINDOW_PS=28 READ_WINDOW_PS=1000 \
  THROUGH_INSTANCES=spare_missing_0 $CLOCK_REPORT > "$log" 2>&1
expect_failure "tightened limits" $? "$log" \
  "^Miss: SS clk_core skew" "^Miss: SS clk_core insertion" \
  "^Miss: SS rclk0 skew" "^Miss: SS rclk1 insertion" \
  "^Miss: SS write lane 0:" "^Miss: SS write lane 1:" \
  "^Miss: SS read lane 0: .* holds" "^Miss: SS read lane 1: .* sets up" \
  "^Miss: SS through cells: 0 of 1 found" \
  "^Clock report: SS [0-9]* misses"

# ----------------------------------------------------------------------------
# Missing layout
# ----------------------------------------------------------------------------

log=$REPORT_DIR/missing.log
ROUTED_DEF=$REPORT_DIR/missing.def $CLOCK_REPORT > "$log" 2>&1
expect_failure "missing layout" $? "$log" "^Error: cannot read .*missing.def"

echo "clock report test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
