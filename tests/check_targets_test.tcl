# ============================================================================
# check_targets_test.tcl
# Floorplan check against generated good and bad layouts
# ============================================================================

# tclsh tests/check_targets_test.tcl
# Each bad case must fail its own check, and only that one.

set root [file dirname [file dirname [file normalize [info script]]]]
set cases [file join $root build check_targets cases]
set inputs [file join $root tests cases floorplan]
set script [file join $root scripts check_targets.tcl]

exec tclsh [file join $inputs generate.tcl] $cases

# ----------------------------------------------------------------------------
# Cases: layout, settings, the checks expected to fail
# ----------------------------------------------------------------------------

set all_checks {utilization outline keepout pins macros scan_chains scan_enable routing}
set layout_checks [lrange $all_checks 0 end-1]

set expectations [list \
  base              settings_good.mk  {} \
  utilization       settings_good.mk  utilization \
  outline           settings_good.mk  outline \
  keepout_blockage  settings_good.mk  keepout \
  keepout_layer     settings_good.mk  keepout \
  keepout_cell      settings_good.mk  keepout \
  keepout_wire      settings_good.mk  keepout \
  pins_lane         settings_good.mk  pins \
  pins_east         settings_good.mk  pins \
  macro_orient      settings_good.mk  macros \
  macro_column      settings_good.mk  macros \
  chain_domain      settings_good.mk  scan_chains \
  chain_orphan      settings_good.mk  scan_chains \
  chain_end         settings_good.mk  scan_chains \
  chain_sync        settings_good.mk  scan_chains \
  chain_long        settings_good.mk  scan_chains \
  scan_en_direct    settings_good.mk  scan_enable \
  scan_en_missed    settings_good.mk  scan_enable \
  base              settings_layer.mk routing \
  base              settings_unset.mk routing \
  missing           settings_good.mk  $layout_checks \
]

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

set passed 0
set failed 0

foreach {layout settings failing} $expectations {
  set name "$layout with [file rootname $settings]"
  set env(PLACED_DEF) [file join $cases $layout.def]
  set env(FLOW_SETTINGS) [file join $inputs $settings]
  set status [catch {exec openroad -exit -no_splash -threads 4 $script 2>@1} output]
  set code [expr {$status ? [lindex $::errorCode 2] : 0}]

  set faults {}
  foreach check $all_checks {
    set line [lsearch -inline -regexp [split $output "\n"] "^(PASS|FAIL) +$check "]
    set expected [expr {$check in $failing ? "FAIL" : "PASS"}]
    if {![string match "$expected *" $line]} {
      lappend faults "$check: expected $expected, got '[string range $line 0 100]'"
    }
  }
  set expected_code [expr {[llength $failing] ? 1 : 0}]
  if {$code ne $expected_code} { lappend faults "exit code $code, expected $expected_code" }

  if {[llength $faults]} {
    incr failed
    puts "not ok  $name"
    foreach fault $faults { puts "        $fault" }
  } else {
    incr passed
    puts "ok      $name"
  }
}

puts "check_targets_test: $passed passed, $failed failed"
exit [expr {$failed > 0}]
