# ============================================================================
# revision_change.tcl
# One REVISION bit moved to its other tie cell
# ============================================================================

# Each bit of REVISION is a pair of tie cells, one of which drives the bit's
# net. The net moves to the other cell of the pair and is routed again, as
# a later revision made in the metal layers alone would do it. No cell is
# added, removed, moved or resized.

set_thread_count $::env(REVISION_THREADS)
set started [clock seconds]

read_db $::env(REVISION_RELEASED_DB)
set block [ord::get_db_block]

proc fail { message } {
  error "Revision change: $message"
}

# ----------------------------------------------------------------------------
# The pair of the bit
# ----------------------------------------------------------------------------

set bit  $::env(REVISION_BIT)
set pair "u_regs.u_revision.g_bit\[$bit\]"
set high [$block findInst "$pair.u_high"]
set low  [$block findInst "$pair.u_low"]
if { $high eq "NULL" || $low eq "NULL" } {
  fail "no tie cell pair $pair"
}
set high_pin [$high findITerm H]
set low_pin  [$low findITerm L]

set high_net [$high_pin getNet]
set low_net  [$low_pin getNet]
proc loads { net } {
  if { $net eq "NULL" } {
    return 0
  }
  return [expr { [llength [$net getITerms]] - 1 }]
}
if { [loads $high_net] > 0 && [loads $low_net] == 0 } {
  set from $high_pin
  set to   $low_pin
  set value_before 1
} elseif { [loads $low_net] > 0 && [loads $high_net] == 0 } {
  set from $low_pin
  set to   $high_pin
  set value_before 0
} else {
  fail "$pair: [loads $high_net] loads on the tie-high, [loads $low_net] on the tie-low, expected one side only"
}
set net [$from getNet]
puts "Revision change: bit $bit net [$net getName] from [[[$from getInst] getMaster] getName] to [[[$to getInst] getMaster] getName], value $value_before to [expr { 1 - $value_before }]"

# ----------------------------------------------------------------------------
# Rewiring and routing of the one net
# ----------------------------------------------------------------------------

global_route -start_incremental

# The two cells trade nets, so that the cell left over keeps the open net
# that its partner had.
set open_net [$to getNet]
foreach object [list $high $low $net $open_net] {
  if { $object ne "NULL" } {
    $object setDoNotTouch 0
  }
}
$from disconnect
if { $open_net ne "NULL" } {
  $to disconnect
}
$to connect $net
if { $open_net ne "NULL" } {
  $from connect $open_net
}
foreach object [list $high $low $net $open_net] {
  if { $object ne "NULL" } {
    $object setDoNotTouch 1
  }
}

if { [$net getWire] ne "NULL" } {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_revision_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if { ![file exists $drc_report] } {
  fail "no router report $drc_report"
}
set violations [regexp -all -line {^\s*violation type} [read [set file [open $drc_report]]]]
close $file
if { $violations > 0 } {
  fail "router left $violations violations, see $drc_report"
}
if { [check_antennas] > 0 } {
  fail "antenna violations after routing"
}

write_db $::env(RESULTS_DIR)/$::env(REVISION_OUTPUT)
puts "Revision change: done in [expr { [clock seconds] - $started }] s"
