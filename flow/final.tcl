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
# Write lane cells
# ----------------------------------------------------------------------------

# Every cell that placement fixed at a lane's pins keeps its place and
# orientation. Only the inverters and port buffers of the outputs may have
# another size, which the routed block's repair gave them in their slots.
set record [odb::dbStringProperty_find $block write_lane_cells]
if { $record eq "NULL" } {
  error "Write lanes: no record of the lane cells in the database"
}
set lane_cells [split [$record getValue] "\n"]
set changed {}
set resized 0
foreach entry $lane_cells {
  lassign $entry name master x y orient
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend changed "$name removed"
    continue
  }
  set now [[$inst getMaster] getName]
  set sized [expr { [regexp {^(INV|BUF)x} $master] && ![regexp {^wclk|_scan_buffer$} $name] }]
  if { [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient } {
    lappend changed "$name moved to [$inst getLocation] [$inst getOrient]"
  } elseif { $now ne $master && !($sized && [string range $now 0 2] eq [string range $master 0 2]) } {
    lappend changed "$name now $now"
  } elseif { $now ne $master } {
    incr resized
  }
}
if { [llength $changed] > 0 } {
  error "Write lanes: [llength $changed] of [llength $lane_cells] cells changed: [join [lrange $changed 0 9] {, }]"
}
puts "Write lanes: [llength $lane_cells] cells in their places, $resized inverters and port buffers resized"

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

# Both cells of every pair keep the place that placement fixed, with
# dont_touch, and exactly one of them drives the bit's net. The layers of
# the net's wires and vias are those that a change of the bit takes up and
# lays again; the cells' pins are on M1.
proc net_layers { net } {
  set found {}
  set wire  [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if { [$layer getType] eq "CUT" } {
          dict set found [$layer getName] [$layer getNumber]
        }
      }
    } else {
      set layer [$shape getTechLayer]
      dict set found [$layer getName] [$layer getNumber]
    }
  }
  return [lmap entry [lsort -integer -index 1 [lmap {name number} $found { list $name $number }]] {
    lindex $entry 0
  }]
}

set record [odb::dbStringProperty_find $block revision_cells]
if { $record eq "NULL" } {
  error "Revision cells: no record of the pairs in the database"
}
set changed {}
set rows {}
foreach {high_entry low_entry} [split [$record getValue] "\n"] {
  set drivers {}
  foreach entry [list $high_entry $low_entry] {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      lappend changed "$name removed"
      continue
    }
    if { [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] ||
         [$inst getOrient] ne $orient || ![$inst isDoNotTouch] } {
      lappend changed "$name now [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
    }
    set net [[$inst getFirstOutput] getNet]
    if { $net ne "NULL" && [$net getITermCount] > 1 } {
      lappend drivers $inst $net
    }
  }
  if { [llength $drivers] != 2 } {
    lappend changed "[lindex $high_entry 0] and its pair drive [expr { [llength $drivers] / 2 }] nets"
    continue
  }
  lassign $drivers inst net
  set name [string map {\\ {}} [$inst getName]]
  regexp {^(.*)\.u_(high|low)$} $name -> bit side
  set wire [expr { [$net getWire] eq "NULL" ? 0.0 : double([[$net getWire] getLength]) / [$block getDbUnitsPerMicron] }]
  lappend rows [list $bit [expr { $side eq "high" ? 1 : 0 }] [$net getName] [expr { [$net getITermCount] - 1 }] \
    $wire [net_layers $net]]
}
if { [llength $changed] > 0 } {
  error "Revision cells: [llength $changed] changed: [join [lrange $changed 0 9] {, }]"
}

set report [open $::env(REPORTS_DIR)/6_revision_layers.rpt w]
puts $report [format "%-32s %5s %-28s %5s %8s  %s" Bit Value Net Loads "Wire um" Layers]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $report [format "%-32s %5d %-28s %5d %8.2f  %s" {*}[lrange $row 0 4] [lindex $row 5]]
}
close $report
set layers {}
foreach row $rows {
  foreach layer [lindex $row 5] {
    dict set layers $layer [[[ord::get_db_tech] findLayer $layer] getNumber]
  }
}
set layers [lmap entry [lsort -integer -index 1 [lmap {name number} $layers { list $name $number }]] {
  lindex $entry 0
}]
puts "Revision cells: [llength $rows] pairs in their places, nets on [join $layers {, }]"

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
