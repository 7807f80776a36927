# ============================================================================
# spares.tcl
# Spare cell islands beside the control units
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Islands and kit
# ----------------------------------------------------------------------------

# Control units by instance prefix. Each gets one kit for every 1,000 of
# its placed cells, and at least one.
set islands {
  seq       u_seq.
  regs      u_regs.
  selftest  u_selftest.
  fuse      u_fuse.
  prog_arb  u_prog_arb.
  apb       u_apb.
  alloc0    u_rlane0.u_alloc.
  alloc1    u_rlane1.u_alloc.
  logger0   u_rlane0.u_logger.
  logger1   u_rlane1.u_logger.
  window0   u_rlane0.u_window.
  window1   u_rlane1.u_window.
}
set unit_cells_per_kit 1000

# The kit library has no multiplexer, so an AO22 with one of the kit's
# inverters on its select serves as one. The cells that a change across a
# unit most likely leans on are LVT: the INVx2 that drive far, the NAND2
# and AO22 of a per-bank term, and the XNOR2 of an index compare. The first
# ten cells and the last ten take about half of the inputs each, on a
# tie-low cell apiece, and the tie-high cell gives a change its logic one.
set kit {
  inv    INVx1_ASAP7_75t_R     3
  nand2  NAND2x1_ASAP7_75t_L   3
  nand3  NAND3x1_ASAP7_75t_R   1
  aoi21  AOI21x1_ASAP7_75t_R   1
  aoi22  AOI22x1_ASAP7_75t_R   1
  invx2  INVx2_ASAP7_75t_L     2
  nor2   NOR2x1_ASAP7_75t_R    2
  nor3   NOR3x1_ASAP7_75t_R    1
  oai21  OAI21x1_ASAP7_75t_R   1
  oai22  OAI22x1_ASAP7_75t_R   1
  mux    AO22x1_ASAP7_75t_L    2
  xnor2  XNOR2x1_ASAP7_75t_L   1
  flop   DFFHQNx1_ASAP7_75t_R  1
}
set tie_master   TIELOx1_ASAP7_75t_R
set tie_port     L
set ties_per_kit 2
set high_master  TIEHIx1_ASAP7_75t_R
set high_port    H

# ----------------------------------------------------------------------------
# Placed cells of each unit
# ----------------------------------------------------------------------------

set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {label prefix} $islands {
    if { [string first $prefix $name] == 0 } {
      dict lappend members $label [$inst getLocation]
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Kit anchors
# ----------------------------------------------------------------------------

# A unit is cut into as many bands from south to north as it gets kits.
# Each kit starts at the cell of its band nearest to the band's median
# point, so that it lands among the unit's own logic.
set anchors {}
foreach {label prefix} $islands {
  if { ![dict exists $members $label] } {
    error "spares: no placed cell under $prefix"
  }
  set points [lsort -integer -index 1 [dict get $members $label]]
  set count  [llength $points]
  set kits   [expr { max(1, round(double($count) / $unit_cells_per_kit)) }]
  for { set part 0 } { $part < $kits } { incr part } {
    set band   [lrange $points [expr { $part * $count / $kits }] [expr { ($part + 1) * $count / $kits - 1 }]]
    set middle [expr { [llength $band] / 2 }]
    set median_x [lindex [lsort -integer -index 0 $band] $middle 0]
    set median_y [lindex $band $middle 1]
    set nearest  {}
    foreach point $band {
      lassign $point x y
      set distance [expr { abs($x - $median_x) + abs($y - $median_y) }]
      if { $nearest eq {} || $distance < $nearest_distance } {
        set nearest $point
        set nearest_distance $distance
      }
    }
    lappend anchors [list $label $part $count {*}$nearest]
  }
}

# ----------------------------------------------------------------------------
# Kits
# ----------------------------------------------------------------------------

# A kit starts as rows of about 3 um at its anchor, and each half of it
# hangs on a tie cell of its own. The flop is clocked by clk_core, so that
# the tree balances it with the core registers and its D pin stays a timed
# endpoint. With its clock pin tied low it would be an unclocked register.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set span       [expr { round(3.0 * $dbu) }]
set clock      [[$block findBTerm clk_core] getNet]
set spares     {}
set kit_cells  {}
set starts     {}
set tie_nets   {}
set flops      0

foreach anchor $anchors {
  lassign $anchor label part unit_count anchor_x anchor_y
  set stem spare_${label}_$part

  set cells {}
  foreach {kind master count} $kit {
    for { set index 0 } { $index < $count } { incr index } {
      lappend cells [list ${stem}_${kind}_$index $master]
    }
  }
  set half [expr { ([llength $cells] + $ties_per_kit - 1) / $ties_per_kit }]
  set order {}
  for { set tie 0 } { $tie < $ties_per_kit } { incr tie } {
    lappend order [list ${stem}_tie_$tie $tie_master]
    lappend order {*}[lrange $cells [expr { $tie * $half }] [expr { ($tie + 1) * $half - 1 }]]
  }
  lappend order [list ${stem}_tiehigh_0 $high_master]

  set x_start [expr { $anchor_x - $span / 2 }]
  set x $x_start
  set y $anchor_y
  set low NULL
  foreach entry $order {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    dict lappend kit_cells $stem $inst
    dict set starts $name [list $x $y]

    incr x [$master getWidth]
    if { $x > $x_start + $span } {
      set x $x_start
      incr y $row_height
    }

    if { $master_name eq $tie_master } {
      set low [odb::dbNet_create $block "${name}_low"]
      [$inst findITerm $tie_port] connect $low
      lappend tie_nets $low
      continue
    }
    if { $master_name eq $high_master } {
      set high [odb::dbNet_create $block "${name}_high"]
      [$inst findITerm $high_port] connect $high
      lappend tie_nets $high
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] eq "CLOCK" } {
        $iterm connect $clock
        incr flops
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Legalization and dont_touch
# ----------------------------------------------------------------------------

# The spares are legalized with every other cell, then locked, so that no
# later placement moves them. Flops get dont_touch only after the tree,
# because the tree builder stops on a dont_touch sink (ODB-0370).
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

set farthest 0
foreach inst $spares {
  lassign [dict get $starts [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set farthest [expr { max($farthest, abs($placed_x - $x) + abs($placed_y - $y)) }]
  $inst setPlacementStatus LOCKED
  if { ![[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# The final stage checks every spare against this record.
set record [lmap inst $spares {
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}]
odb::dbStringProperty_create $block spare_cells [join $record "\n"]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach anchor $anchors {
  lassign $anchor label part unit_count
  set stem  spare_${label}_$part
  set insts [dict get $kit_cells $stem]
  set boxes [lmap inst $insts { $inst getBBox }]
  set low_x  [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set high_x [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set low_y  [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set high_y [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  puts [format "Spare kit %-18s %2d cells, x %7.3f to %7.3f um, y %7.3f to %7.3f um, unit of %d cells" \
    $stem [llength $insts] [expr { double($low_x) / $dbu }] [expr { double($high_x) / $dbu }] \
    [expr { double($low_y) / $dbu }] [expr { double($high_y) / $dbu }] $unit_count]
}
puts [format "Spares: %d cells in %d kits, %d flops on %s, %d tie nets, legalization moved a cell at most %.2f um" \
  [llength $spares] [llength $anchors] $flops [$clock getName] [llength $tie_nets] [expr { double($farthest) / $dbu }]]
