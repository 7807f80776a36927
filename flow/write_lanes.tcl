# ============================================================================
# write_lanes.tcl
# Write lane launch cells fixed at their pins
# ============================================================================

# The flow sources this file inside a procedure; the procedures below share
# these variables.
global block dbu core row_h site_w west_row fillers reserved final_master

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master { name } {
  set found [[ord::get_db] findMaster $name]
  if { $found eq "NULL" } {
    error "write_lanes: no master $name"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Rows beside the west edge
# ----------------------------------------------------------------------------

# Each row that starts at the core's west edge, by its lower edge, with the
# spans that its end cap and the cells placed here take.
set core     [$block getCoreArea]
set row_h    [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w   [[[lindex [$block getRows] 0] getSite] getWidth]
set west_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] == [$core xMin] } {
    dict set west_row [$box yMin] [list $row {}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isPlaced] && [dict exists $west_row [$box yMin]] && [$box xMin] < [$core xMin] + round(20.0 * $dbu) } {
    lassign [dict get $west_row [$box yMin]] row spans
    dict set west_row [$box yMin] [list $row [lappend spans [list [$box xMin] [$box xMax]]]]
  }
}

# Row whose middle lies nearest to y
proc row_at { y } {
  global row_h core
  set index [expr { round(double($y - [$core yMin] - $row_h / 2) / $row_h) }]
  return [expr { [$core yMin] + $index * $row_h }]
}

# First x at or after x where width fits between the spans of the row
proc free_x { row_y x width } {
  global west_row
  lassign [dict get $west_row $row_y] row spans
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { $x + $width <= $low } {
      break
    }
    if { $high > $x } {
      set x $high
    }
  }
  return $x
}

# The cells face west: mirrored about the y axis, so that outputs sit on
# the pin's side and the flop's clock pin on the spine's side.
proc put { inst row_y x } {
  global west_row
  lassign [dict get $west_row $row_y] row spans
  $inst setOrient [expr { [$row getOrient] eq "MX" ? "R180" : "MY" }]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set width [[$inst getMaster] getWidth]
  dict set west_row $row_y [list $row [lappend spans [list $x [expr { $x + $width }]]]]
  return [expr { $x + $width }]
}

# Filler cells hold the rest of a slot, so that placement leaves it free
# for the routed block's sizing of the cell beside them.
set fillers [lsort -integer -decreasing -index 0 [lmap name $::env(WLANE_RESERVE_CELLS) {
  list [[master $name] getWidth] [master $name]
}]]
set reserved 0
proc reserve { label row_y x width } {
  global fillers block reserved site_w
  set end [expr { $x + $width }]
  while { $x + $site_w <= $end } {
    foreach entry $fillers {
      lassign $entry filler_w filler
      if { $x + $filler_w <= $end } {
        break
      }
    }
    set inst [odb::dbInst_create $block $filler "${label}_reserve_$reserved"]
    incr reserved
    set x [put $inst $row_y $x]
  }
  return $end
}

# ----------------------------------------------------------------------------
# Cells of each lane
# ----------------------------------------------------------------------------

set flop_cell     [master $::env(WLANE_FLOP_CELL)]
set inverter_cell [master $::env(WLANE_INVERTER_CELL)]
set buffer_cell   [master $::env(WLANE_BUFFER_CELL)]
set flop_start     [master $::env(WLANE_FLOP_START)]
set inverter_start [master $::env(WLANE_INVERTER_START)]
set buffer_start   [master $::env(WLANE_BUFFER_START)]
set scan_cell     [master $::env(WLANE_SCAN_CELL)]
set inverter_slot [[master $::env(WLANE_INVERTER_ROOM)] getWidth]
set buffer_slot   [[master $::env(WLANE_BUFFER_ROOM)] getWidth]

# Driver of a net, checked against a pattern of its master
proc driver_of { net pattern what } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp $pattern [[[$driver getInst] getMaster] getName]] } {
    error "write_lanes: net [$net getName] has no $what driver"
  }
  return [$driver getInst]
}

# The port takes a buffer of its own; the inverter's net keeps its other
# loads, the hold multiplexer of a data bit.
proc port_buffer { bterm cell } {
  set block  [ord::get_db_block]
  set outer  [$bterm getNet]
  set label  [string map {[ _ ] {}} [$bterm getName]]
  set inner  [odb::dbNet_create $block "${label}_launched"]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $cell "${label}_port_buffer"]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $outer
  $outer setDoNotTouch 1
  return $buffer
}

# The flop, inverter and port buffer enter placement at their start sizes
# and take their lane sizes before the clock tree, in place. Filler cells
# hold the difference, so that the start value of utilization counts the
# cells as synthesis sized them, as it does for every other cell.
proc grow { label inst row_y x final } {
  set start_w [[$inst getMaster] getWidth]
  put $inst $row_y $x
  dict set ::final_master [$inst getName] [$final getName]
  return [reserve "${label}_grow" $row_y [expr { $x + $start_w }] [expr { [$final getWidth] - $start_w }]]
}

set record {}
set sites  {}
set final_master {}
set column_end 0
foreach lane {0 1} {
  set outputs {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^wr${lane}_(data|cmd)\\\[" [$bterm getName]] } {
      lappend outputs $bterm
    }
  }
  if { [llength $outputs] != 168 } {
    error "write_lanes: [llength $outputs] outputs in lane $lane, not 168"
  }

  # Port buffer, inverter, scan buffer and launch flop of each output, from
  # the pin eastward in the row of the pin. The scan chain leaves the flop
  # through the scan buffer, whose output the stitching takes.
  foreach bterm $outputs {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set inverter [driver_of [$bterm getNet] {^INV} inverter]
    set flop     [driver_of [[$inverter findITerm A] getNet] {^SDFH} "scan flop"]
    if { ![string match "u_wlane${lane}.u_launch.*" [$flop getName]] } {
      error "write_lanes: [$bterm getName] is launched by [$flop getName]"
    }
    $flop swapMaster $flop_start
    $inverter swapMaster $inverter_start
    set buffer [port_buffer $bterm $buffer_start]
    set label  [string map {[ _ ] {}} [$bterm getName]]
    set scan   [odb::dbInst_create $block $scan_cell "${label}_scan_buffer"]
    [$scan findITerm A] connect [[$flop findITerm QN] getNet]
    [$scan findITerm Y] connect [odb::dbNet_create $block "${label}_scan"]

    set row_y [row_at $pin_y]
    set x [free_x $row_y [$core xMin] \
      [expr { $buffer_slot + $inverter_slot + [$scan_cell getWidth] + [$flop_cell getWidth] }]]
    set x [grow $label $buffer $row_y $x $buffer_cell]
    set x [reserve [$buffer getName] $row_y $x [expr { $buffer_slot - [$buffer_cell getWidth] }]]
    set x [grow $label $inverter $row_y $x $inverter_cell]
    set x [reserve [$buffer getName] $row_y $x [expr { $inverter_slot - [$inverter_cell getWidth] }]]
    set x [put $scan $row_y $x]
    set x [grow $label $flop $row_y $x $flop_cell]
    set column_end [expr { max($column_end, $x) }]
    foreach inst [list $buffer $inverter $scan] {
      $inst setDoNotTouch 1
    }
    lappend record $buffer $inverter $scan $flop
  }

  # Forwarded clock: port buffer, the delay chain's sites and the clock
  # gate, in the row of the wclk pin
  set bterm [$block findBTerm wclk$lane]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set gate [driver_of [$bterm getNet] {^ICG} "clock gate"]
  $gate swapMaster [master $::env(WCLK_GATE_CELL)]
  set buffer [port_buffer $bterm [master [lindex $::env(WCLK_PORT_CELL) $lane]]]
  set chain  [lmap name $::env(WCLK${lane}_DELAY_CELLS) { master $name }]
  set width  [expr { [[$buffer getMaster] getWidth] + [[$gate getMaster] getWidth] }]
  foreach cell $chain {
    incr width [$cell getWidth]
  }
  set row_y [row_at $pin_y]
  set x [put $buffer $row_y [free_x $row_y [$core xMin] $width]]
  $buffer setDoNotTouch 1
  lappend record $buffer
  set stage [llength $chain]
  foreach cell [lreverse $chain] {
    incr stage -1
    set site "wclk${lane}_delay_$stage"
    dict set sites $site [list $x $row_y]
    set x [reserve $site $row_y $x [$cell getWidth]]
  }
  put $gate $row_y $x
  lappend record $gate
}

# ----------------------------------------------------------------------------
# Sites of the lane spines
# ----------------------------------------------------------------------------

# The spine driver and the segment buffers that the tree stage puts in
# stand in a second column east of the launch flops: each segment buffer
# in the row nearest the middle of its stretch of sinks, the driver with
# its feed cell in the row nearest the lane's median sink. The sinks are
# the flops and the clock gate, taken from south to north as the tree
# stage takes them.
proc reserve_near { label row_y x width } {
  global row_h
  for { set step 0 } { $step < 40 } { incr step } {
    foreach candidate [list [expr { $row_y + $step * $row_h }] [expr { $row_y - $step * $row_h }]] {
      if { [dict exists $::west_row $candidate] && [free_x $candidate $x $width] == $x } {
        reserve $label $candidate $x $width
        return [list $x $candidate]
      }
    }
  }
  error "write_lanes: no row near [expr { double($row_y) / $::dbu }] um for $label"
}

set column_end [expr { $column_end + $site_w }]
foreach lane {0 1} {
  set flops {}
  foreach inst $record {
    if { [string match "u_wlane${lane}.u_launch.*" [$inst getName]] } {
      lappend flops [[$inst getBBox] yMin]
    }
  }
  set flops [lsort -integer $flops]
  set count [llength $flops]
  set segments $::env(WCLK_SPINE_SEGMENTS)
  for { set part 0 } { $part < $segments } { incr part } {
    set group [lrange $flops [expr { $part * $count / $segments }] [expr { ($part + 1) * $count / $segments - 1 }]]
    set middle [expr { ([tcl::mathop::+ {*}$group] / [llength $group]) }]
    set name "wclk${lane}_segment_driver_$part"
    dict set sites $name [reserve_near $name [row_at $middle] $column_end \
      [[master $::env(WCLK_SEGMENT_CELL)] getWidth]]
  }
  set name "wclk${lane}_spine_driver"
  set x    [expr { $column_end + [[master $::env(WCLK_SEGMENT_CELL)] getWidth] }]
  set site [reserve_near $name [row_at [lindex $flops [expr { $count / 2 }]]] $x \
    [[master $::env(WCLK_SPINE_CELL)] getWidth]]
  dict set sites $name $site
  set name "wclk${lane}_spine_feed"
  dict set sites $name [reserve_near $name [lindex $site 1] \
    [expr { $x + [[master $::env(WCLK_SPINE_CELL)] getWidth] }] [[master $::env(WCLK_FEED_CELL)] getWidth]]
}
global_connect

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# The final stage checks the lane cells against the first record, and the
# tree stage puts its cells on the sites of the second.
odb::dbStringProperty_create $block write_lane_cells [join [lmap inst $record {
  set name [$inst getName]
  list $name [expr { [dict exists $final_master $name] ? [dict get $final_master $name] : [[$inst getMaster] getName] }] \
    {*}[$inst getLocation] [$inst getOrient]
}] "\n"]
odb::dbStringProperty_create $block write_lane_sites [join [lmap {name place} $sites {
  list $name {*}$place
}] "\n"]

puts [format "Write lanes: %d cells fixed at their pins, %d reserved filler cells, flops end at %.3f um" \
  [llength $record] $reserved [expr { double($column_end) / $dbu }]]
