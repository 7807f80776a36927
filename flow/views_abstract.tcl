# ============================================================================
# views_abstract.tcl
# Abstract LEF and netlists of the routed block
# ============================================================================

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stem  $::env(VIEWS_STEM)
set work  $::env(VIEWS_WORK)

# ----------------------------------------------------------------------------
# TSV keep-out
# ----------------------------------------------------------------------------

# Routing blockages below M6, as the floorplan draws them
set keepout {}
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { $layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= 6 } {
    continue
  }
  lappend keepout [list [$layer getName] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
if { [llength $keepout] == 0 } {
  error "views_abstract: no routing blockage below M6 in $::env(VIEWS_ODB)"
}

set text [open $work/keepout.txt w]
foreach entry $keepout {
  puts $text [join $entry " "]
}
close $text

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is closed over the whole die, so the die
# reaches the block only at its pins and crosses it on M8 and above.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# Closed layers hide the keep-out, so its blockages are added to the
# obstructions as drawn, where the die can find the TSV field.
set text [open $work/abstract.lef]
set lines [split [read $text] \n]
close $text
set obstructions [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $obstructions $lines "  END"]
if { $obstructions < 0 || $end < 0 } {
  error "views_abstract: no OBS section in $work/abstract.lef"
}
set added {}
foreach entry $keepout {
  lassign $entry layer x1 y1 x2 y2
  lappend added "    LAYER $layer ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2]
}
set text [open $stem.lef w]
puts -nonewline $text [join [concat [lrange $lines 0 $end-1] $added [lrange $lines $end end]] \n]
close $text

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no function. The netlist for timing and
# simulation leaves them out; the physical one keeps them, with the supply
# connections of every cell.
set physical {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  if { $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] } {
    dict set physical [$master getName] 1
  }
}
puts "Physical-only cells: [join [lsort [dict keys $physical]] {, }]"

write_verilog -remove_cells [dict keys $physical] $stem.v
write_verilog -include_pwr_gnd ${stem}_physical.v
