# ============================================================================
# final.tcl
# Slack of the routed block at each corner
# ============================================================================

# The final report reads the extracted parasitics once for all corners,
# which leaves fast-corner hold a few ps off, so each corner reads them again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq {} || $slack < $worst } {
        set worst $slack
      }
    }
    set failing [llength [find_timing_paths -corner $corner -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "Final %s %s: worst slack %.1f ps, %d failing endpoints" $corner $check $worst $failing]
    report_checks -corner $corner -path_delay $delay -group_path_count 5 -format end
  }
}
report_clock_skew -setup
report_clock_skew -hold
