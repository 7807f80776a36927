# ============================================================================
# outline.tcl
# Die and core outline from the synthesized area
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# ----------------------------------------------------------------------------
# Area of cells and macros
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]

  # Each DFFHQN becomes the SDFH of its drive; the few synchronizers that
  # stay plain are counted too.
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr { $scan_area + [master_area $twin] - [master_area $master] }]
    incr flops
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die keeps the slot that release 1.0 froze: a 2:1 core sized for 53%
# of its synthesized cells, taps and macros, with a 1.08 um margin. The
# synthesized area only sets the starting utilization that is reported.
set core_w 109.296
set core_h 220.320
set margin 1.08

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set row_h [expr { double([$site getHeight]) / $dbu }]

# Taps stand every 50 um in a row, staggered, and at both ends of each row.
set rows        [expr { $core_h / $row_h }]
set tap_area    [expr { $rows * ($core_w / 50.0 + 3) * [master_area $tap] }]
set total       [expr { $cell_area + $scan_area + $tap_area + $macro_area }]
set utilization [expr { $total / ($core_w * $core_h) }]

set die_w [expr { $core_w + 2 * $margin }]
set die_h [expr { $core_h + 2 * $margin }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_w }] [expr { $margin + $core_h }]]

puts [format "Outline: cells %.1f um2, scan %.1f um2 (%d flops), taps %.1f um2, macros %.1f um2" \
  $cell_area $scan_area $flops $tap_area $macro_area]
puts [format "Outline: core %.3f x %.3f um at %.1f%%, die %s" \
  $core_w $core_h [expr { 100.0 * $utilization }] $::env(DIE_AREA)]
