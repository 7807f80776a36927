# ============================================================================
# final.tcl
# Spare cells and slack of the routed block
# ============================================================================

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare keeps the master, place and orientation that it had once
# legalized, as the placement stage recorded them in the database.
set block  [ord::get_db_block]
set record [odb::dbStringProperty_find $block spare_cells]
if { $record eq "NULL" } {
  error "Spares: no record of the spare cells in the database"
}
set spares  [split [$record getValue] "\n"]
set changed {}
foreach entry $spares {
  lassign $entry name master x y orient
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend changed "$name removed"
  } elseif { [[$inst getMaster] getName] ne $master } {
    lappend changed "$name now [[$inst getMaster] getName]"
  } elseif { [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient } {
    lappend changed "$name moved to [$inst getLocation] [$inst getOrient]"
  }
}
if { [llength $changed] > 0 } {
  error "Spares: [llength $changed] of [llength $spares] changed: [join [lrange $changed 0 9] {, }]"
}
puts "Spares: [llength $spares] cells with their masters, places and orientations"

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------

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
