# ============================================================================
# check_place.tcl
# Constraint, macro, placement and supply checks of the placed block
# ============================================================================

set failed {}

proc report { check problems } {
  global failed
  if { [llength $problems] == 0 } {
    puts "Check $check: pass"
    return
  }
  puts "Check $check: FAIL, [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  lappend failed $check
}

foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Constraints
# ============================================================================

# Every name in the committed constraints must find its objects in the
# placed netlist, and no command may be left with an empty list.
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set text [utl::redirectStringEnd]
report constraints [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(?:not found|does nothing).*$} $text]

# Every endpoint is timed and every register clocked, and every port starts
# or ends a timed path, by a port delay or by the bound of an asynchronous
# input. The forwarded clocks' own ports carry no data.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]

set problems {}
set heading {}
foreach line [split $text "\n"] {
  if { [regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> heading] } {
    continue
  }
  if { ![regexp {^\s+(\S+)$} $line -> name] || $heading eq {} } {
    set heading {}
    continue
  }
  if { $name in $clock_ports } {
    continue
  }
  if { [string match "*missing set_input_delay*" $heading] &&
       [llength [find_timing_paths -from [get_ports $name] -path_delay max]] > 0 } {
    continue
  }
  if { [string match "*missing set_output_delay*" $heading] &&
       [llength [find_timing_paths -to [get_ports $name] -path_delay max]] > 0 } {
    continue
  }
  lappend problems "$heading: $name"
}
report timing_setup $problems

# ============================================================================
# Placement
# ============================================================================

set problems {}
if { [catch { set result [check_placement -verbose] } message] } {
  lappend problems $message
} elseif { [string trim $result] ne "" && $result != 0 } {
  lappend problems "check_placement: $result"
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    lappend problems "[$inst getName] is not placed"
  }
}
report placement $problems

# ============================================================================
# Macros
# ============================================================================

# Each macro is fixed inside the core, on the site and row grid, with its
# west-edge pins on M4 and M5 tracks, facing west, clear of the other
# macros and of the keep-out.
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step

set problems {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 7 } {
  lappend problems "[llength $macros] macros, not 7"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "$name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_w != 0 || ([$box yMin] - [$core yMin]) % $row_h != 0 } {
    lappend problems "$name is off the site and row grid"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    lappend problems "$name faces [$inst getOrient], not west"
  }
  set pin [[$inst findITerm clk] getBBox]
  if { (([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step != 0 ||
       (([$pin xMin] + [$pin xMax]) / 2 - $m5_origin) % $m5_step != 0 } {
    lappend problems "$name has its pins off the M4 and M5 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
         [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set area [$blockage getBBox]
    if { [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
         [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin] } {
      lappend problems "$name overlaps the placement blockage at [$area xMin] [$area yMin]"
    }
  }
}
report macros $problems

# ============================================================================
# Supply
# ============================================================================

# One VDD and one VSS, each with block pins and a connected grid, and
# every supply pin of every cell on the net of its kind.
set problems {}
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    lappend problems "no net $name"
    continue
  }
  if { [$net getSigType] ne $type || ![$net isSpecial] } {
    lappend problems "$name is no special $type net"
  }
  if { [$net getBTermCount] == 0 } {
    lappend problems "$name has no block pin"
  }
  if { [catch { check_power_grid -net $name } message] } {
    lappend problems "$name grid: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set want [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $want } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
report supply $problems

# ============================================================================
# Verdict
# ============================================================================

if { [llength $failed] > 0 } {
  puts "Check result: FAIL ([join $failed {, }])"
  exit 1
}
puts "Check result: pass"
