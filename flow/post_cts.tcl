# ============================================================================
# post_cts.tcl
# Spare flops, macro clocks, lane spines, scan outputs, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# The spare flops are sinks of the tree now built. They get dont_touch only
# here, because the tree builder stops on a dont_touch sink (ODB-0370).
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Spare flops: $spare_flops set dont_touch"

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Leaf nets of each tree, reached from its root through buffers and an even
# number of inverters, never through a clock gate.
proc leaf_nets { root } {
  set leaves {}
  set nets [list [list $root 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        incr registers
        continue
      }
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set flip [string match INV* [$master getName]]
      lappend nets [list [$output getNet] [expr { $inverted ^ $flip }]]
    }
    if { $registers > 0 && !$inverted } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside the leaf buffer that
# stands nearest to it, on that buffer's input net, so it is clocked at the
# registers' depth. Its 25 fF pin on a leaf net slowed the edges of the
# flops there beyond the clock slew limit.
foreach entry $::macro_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach net [leaf_nets [$block findNet $root_name]] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq {} || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq {} } {
    error "post_cts: no leaf net of $root_name for $name"
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set label  [string map {. _} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_CELL)] "${label}_clock_driver"]
  set clock  [odb::dbNet_create $block "${label}_clock"]
  $clock setSigType CLOCK
  $buffer setLocation [expr { ($pin_x + [lindex [[$best getInst] getLocation] 0]) / 2 }] \
    [expr { ($pin_y + [lindex [[$best getInst] getLocation] 1]) / 2 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock
  $pin connect $clock
  puts [format "Macro clock: %-40s on %s, beside %s %.1f um away" $name [$parent getName] \
    [[$best getInst] getName] [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
}

# ----------------------------------------------------------------------------
# Write lane spines
# ----------------------------------------------------------------------------

# Each lane's 168 launch flops and its forwarding clock gate hang below one
# SLVT driver, which takes the place of a leaf buffer on the net above the
# leaf nearest to it. The driver feeds one buffer for each stretch of the
# output column, so that no flop sits at the far end of a long wire.
set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Nets are taken by name, since two idle buffers can share an input net
# that the first removal already destroys.
proc remove_idle_buffers { nets } {
  set block [ord::get_db_block]
  set names [lsort -unique [lmap net $nets { $net getName }]]
  while { [llength $names] > 0 } {
    set net   [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { [$net getBTermCount] > 0 || [$net getITermCount] > 1 || $driver eq "NULL" } {
      continue
    }
    set inst  [$driver getInst]
    if { [$inst isDoNotTouch] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend names [$input getName]
  }
}

# Sites that the placement stage reserved for the spines and delay chains,
# each held by filler cells named after it
global sites holders
set sites {}
foreach entry [split [[odb::dbStringProperty_find $block write_lane_sites] getValue] "\n"] {
  dict set sites [lindex $entry 0] [lrange $entry 1 2]
}
set holders {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*)_reserve_[0-9]+$} [$inst getName] -> site] && [dict exists $sites $site] } {
    dict lappend holders $site $inst
  }
}

# The cell takes its site in the orientation of the launch cells, and stays.
proc take_site { inst site } {
  set block [ord::get_db_block]
  if { ![dict exists $::sites $site] || ![dict exists $::holders $site] } {
    error "post_cts: no reserved site $site"
  }
  foreach holder [dict get $::holders $site] {
    odb::dbInst_destroy $holder
  }
  lassign [dict get $::sites $site] x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
      $inst setOrient [expr { [$row getOrient] eq "MX" ? "R180" : "MY" }]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

foreach lane {0 1} {
  set sinks {}
  foreach inst [$block getInsts] {
    if { [regexp "^u_wlane${lane}\\.u_launch\\.(wr_data|wr_cmd)" [$inst getName]] &&
         [[$inst getMaster] isSequential] } {
      lappend sinks [$inst findITerm CLK]
    }
  }
  if { [llength $sinks] != 168 } {
    error "post_cts: [llength $sinks] launch flops in lane $lane, not 168"
  }
  set gate [$block findInst "u_wlane${lane}.u_launch.u_wclk_gate.u_icg"]
  if { $gate eq "NULL" } {
    error "post_cts: no forwarding clock gate in lane $lane"
  }
  lappend sinks [$gate findITerm CLK]

  set placed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $y $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  lassign [dict get $sites "wclk${lane}_spine_driver"] spine_x spine_y

  set leaves [lsort -unique [lmap iterm $sinks { $iterm getNet }]]
  set nearest {}
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $spine_x) + abs($y - $spine_y) }]
    if { $nearest eq {} || $distance < $nearest_distance } {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set parent [[[$nearest getInst] findITerm A] getNet]

  # The feed cell, the driver and a segment buffer take the place of more
  # than the leaf buffer, so the feed is taken from a net further up the
  # tree, which keeps the launch flops near the mean arrival.
  for { set level 0 } { $level < $::env(WCLK_SPINE_ABOVE_LEAF) } { incr level } {
    set above [$parent getFirstOutput]
    if { $above eq "NULL" || [[$above getInst] findITerm A] eq "NULL" } {
      break
    }
    set parent [[[$above getInst] findITerm A] getNet]
  }

  # The driver takes its edge from a feed cell of its own, so that the edge
  # on the spine, and the segment buffers' delay below it, do not follow
  # the slew of whichever net of the tree feeds the lane.
  set feed   [odb::dbInst_create $block [$db findMaster $::env(WCLK_FEED_CELL)] "wclk${lane}_spine_feed"]
  set fed    [odb::dbNet_create $block "wclk${lane}_spine_fed"]
  set driver [odb::dbInst_create $block [$db findMaster $::env(WCLK_SPINE_CELL)] "wclk${lane}_spine_driver"]
  set spine  [odb::dbNet_create $block "wclk${lane}_spine"]
  $fed setSigType CLOCK
  $spine setSigType CLOCK
  take_site $feed [$feed getName]
  take_site $driver [$driver getName]
  [$feed findITerm A] connect $parent
  [$feed findITerm Y] connect $fed
  [$driver findITerm A] connect $fed
  [$driver findITerm Y] connect $spine
  set touched [list [$feed getName] [$driver getName]]

  # Stretches of the column, south to north
  set segments $::env(WCLK_SPINE_SEGMENTS)
  set count    [llength $placed]
  for { set part 0 } { $part < $segments } { incr part } {
    set group [lrange $placed [expr { $part * $count / $segments }] \
      [expr { ($part + 1) * $count / $segments - 1 }]]
    set net $spine
    if { $segments > 1 } {
      set buffer [odb::dbInst_create $block [$db findMaster $::env(WCLK_SEGMENT_CELL)] \
        "wclk${lane}_segment_driver_$part"]
      set net [odb::dbNet_create $block "wclk${lane}_segment_$part"]
      $net setSigType CLOCK
      take_site $buffer [$buffer getName]
      [$buffer findITerm A] connect $spine
      [$buffer findITerm Y] connect $net
      lappend touched [$buffer getName]
    }
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
    }
    set_dont_touch [$net getName]
  }
  remove_idle_buffers $leaves

  # Forwarded clock path in SLVT. The buffers behind the clock gate centre
  # wclk in the window of its data, which leave through a flop, an inverter
  # and the port buffer. They are plain buffers, so that both paths slow
  # down alike from FF to SS. The gate and the port buffer took their cells
  # at placement.
  set net [[[$gate findITerm GCLK] getNet] getName]
  set stage 0
  foreach cell $::env(WCLK${lane}_DELAY_CELLS) {
    set delay [insert_buffer -buffer_cell $cell -net $net \
      -buffer_name wclk${lane}_delay_$stage -net_name wclk${lane}_delayed_$stage]
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $delay -filter "direction==output"]]]
    take_site [$block findInst [get_full_name $delay]] wclk${lane}_delay_$stage
    lappend touched [get_full_name $delay]
    incr stage
  }

  # The lane's cells of placement are sinks no more and keep their size
  # from here on.
  foreach entry [split [[odb::dbStringProperty_find $block write_lane_cells] getValue] "\n"] {
    set inst [$block findInst [lindex $entry 0]]
    if { [string match "u_wlane${lane}.*" [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }

  set_dont_touch $touched
  set_dont_touch [list [$fed getName] [$spine getName]]
  puts [format "Spine: lane %d, %d sinks on %s at %.1f %.1f um, fed from %s" $lane [llength $sinks] \
    [$spine getName] [expr { double($spine_x) / $dbu }] [expr { double($spine_y) / $dbu }] [$parent getName]]
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Shift mode is not timed here, and its hold at the scan outputs needs a
# delay before the port: the port buffer becomes a delay cell, or one is
# put in where the port hangs on a flop's output net beside its logic.
set buffered 0
foreach bterm [$block getBTerms] {
  if { ![string match "scan_out*" [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set net    [$bterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set delay_cell [$db findMaster $::env(SCAN_OUT_CELL)]
  if { [$net getITermCount] == 1 && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] &&
       ![[$driver getInst] isDoNotTouch] } {
    [$driver getInst] swapMaster $delay_cell
    incr buffered
    continue
  }
  set name   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $delay_cell "${name}_delay"]
  set output [odb::dbNet_create $block "${name}_delayed"]
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # A chain can end on a net that is dont_touch, such as a spare's; it is
  # lifted for this change alone.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $net setDoNotTouch $held
  incr buffered
}
puts "Scan outputs: $buffered delay cells"
global_connect

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the block's constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
