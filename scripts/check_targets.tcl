# ============================================================================
# check_targets.tcl
# Floorplan and scan targets of a placed layout
# ============================================================================

# Runs in openroad (or the router) on a placed DEF:
#   openroad -exit -no_splash -threads 4 scripts/check_targets.tcl
# PLACED_DEF, FLOW_SETTINGS and LEF_FILES override the default inputs.

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting_or {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $fallback
}

set def_file      [setting_or PLACED_DEF \
  $root/build/flow/results/asap7/runnel_mbist/base/3_place.def]
set settings_file [setting_or FLOW_SETTINGS $root/flow/config.mk]
set kit_lef       $::env(FLOW_HOME)/platforms/asap7/lef
set lef_files     [setting_or LEF_FILES [list \
  $kit_lef/asap7_tech_1x_201209.lef \
  $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit_lef/fakeram7_64x28.lef \
  $kit_lef/fakeram_256x64.lef \
  $kit_lef/fakeram7_256x32.lef]]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core. Placement comes
# before timing repair and hold cells, so the start value is what is measured.
set utilization_pct        53.0
set utilization_tolerance  2.0

# Die height over width, within 1%.
set aspect_ratio           2.0
set aspect_tolerance       0.01

# Keep-out in um: west side 30 in from the west edge, centred at mid-height.
set keepout_offset         30.0
set keepout_size           30.0
set keepout_margin         1.0
set keepout_layers         {M1 M2 M3 M4 M5}

# Macro columns in um from the west edge. The program store stands in the
# east strip: its centre lies east of the repair maps.
set log_column             {60.0 82.0}
set map_column_east        97.0
set prog_centre_tolerance  15.0
set macro_pin_depth        0.5
set macro_counts           {fakeram_256x64 4 fakeram7_256x32 2 fakeram7_64x28 1}

# Scan chains and their clock ports. The five core chains share about
# 10,500 flops; the length bound leaves 15% for an uneven split.
set chain_clocks           {clk_core clk_core clk_core clk_core clk_core rclk0 rclk1 pclk}
set chain_length_max       2400

# Loads on any net of the scan enable tree.
set scan_en_fanout_max     64

# Synchronizer flops, reset pipelines included, may stay off the chains,
# and first stages must.
set sync_first_patterns    {*.first_stage* *.sync_first*}
set sync_other_patterns    {*.sync_second* *_sync.q* *_reset*.pipe_*}

# Spare flops stay off the chains, free for a metal-only change.
set spare_patterns         {spare_*}

set max_routing_layer      M7

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc report {name ok text} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-13s %s" $name $text]
  } else {
    incr ::failed
    puts [format "FAIL  %-13s %s" $name $text]
  }
}

# A check whose body raises an error fails with the message.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "can't check: $message"
  }
}

# ----------------------------------------------------------------------------
# Net helpers
# ----------------------------------------------------------------------------

proc um {dbu} { expr {double($dbu) / $::dbu} }

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[$iterm getIoType] eq $direction} { lappend found $iterm }
  }
  return $found
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  return ""
}

proc is_flop {master}     { regexp {^(DFF|SDF)} $master }
proc is_scan_flop {master} { regexp {^SDF} $master }
proc is_gate {master}     { regexp {^ICG} $master }

# One input and one output, and no state: buffers, inverters, delay cells.
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {[is_flop $name] || [is_gate $name] || [[$inst getMaster] isBlock]} { return 0 }
  expr {[llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}
}

proc is_inverter {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend found $iterm }
  }
  return $found
}

proc output_ports {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists ::clock_roots($name)]} { return $::clock_roots($name) }
    lappend seen $name
    set next "NULL"
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[is_gate [[$inst getMaster] getName]]} {
          set next [[pin_of $inst CLK] getNet]
        } elseif {[is_buffer $inst]} {
          set next [[lindex [signal_pins $inst INPUT] 0] getNet]
        } else {
          set root "[$inst getName] ([[$inst getMaster] getName])"
        }
      }
    }
    if {$root ne "" || $next eq "NULL"} {
      if {$root eq ""} { set root "no driver" }
      foreach name $seen { set ::clock_roots($name) $root }
      return $root
    }
    set net $next
  }
  return "no net"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc listed {items} {
  if {[llength $items] > 4} { return "[join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more" }
  return [join $items ", "]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set checks {utilization outline keepout pins macros scan_chains scan_enable routing}

if {[catch {
  if {![file readable $def_file]} { error "no placed DEF at $def_file" }
  foreach lef $lef_files { read_lef $lef }
  read_def $def_file
} message]} {
  foreach name [lrange $checks 0 end-1] { report $name 0 "layout not read: $message" }
  set block ""
} else {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set die   [$block getDieArea]
  set die_x [um [$die xMin]]
  set die_y [um [$die yMin]]
  set die_w [um [$die dx]]
  set die_h [um [$die dy]]
  set mid_y [expr {$die_y + $die_h / 2}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if {$block ne ""} { check utilization {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set pct [expr {100.0 * $cell_area / $core_area}]
  set text [format "%.1f%% of a %.0f um2 core (target %.0f +/- %.0f)" \
    $pct $core_area $utilization_pct $utilization_tolerance]
  if {[llength $unplaced]} {
    report utilization 0 "[llength $unplaced] cells unplaced: [listed $unplaced]"
  } else {
    report utilization [expr {abs($pct - $utilization_pct) <= $utilization_tolerance}] $text
  }
}}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {$block ne ""} { check outline {
  set ratio [expr {$die_h / $die_w}]
  report outline [expr {abs($ratio - $aspect_ratio) <= $aspect_ratio * $aspect_tolerance}] \
    [format "%.2f x %.2f um, height over width %.3f (target %.1f, west edge long)" \
      $die_w $die_h $ratio $aspect_ratio]
}}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# Inside: the box covers the keep-out and overhangs it by no more than the margin.
proc covers {box x0 y0 x1 y1 margin} {
  set bx0 [um [$box xMin]]
  set by0 [um [$box yMin]]
  set bx1 [um [$box xMax]]
  set by1 [um [$box yMax]]
  expr {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1 &&
        $x0 - $bx0 <= $margin && $y0 - $by0 <= $margin &&
        $bx1 - $x1 <= $margin && $by1 - $y1 <= $margin}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 &&
        [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}
}

if {$block ne ""} { check keepout {
  set x0 [expr {$die_x + $keepout_offset}]
  set x1 [expr {$x0 + $keepout_size}]
  set y0 [expr {$mid_y - $keepout_size / 2}]
  set y1 [expr {$mid_y + $keepout_size / 2}]
  set faults {}

  set placement 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $x0 $y0 $x1 $y1 $keepout_margin]} {
      set placement 1
    }
  }
  if {!$placement} { lappend faults "no placement blockage" }

  set missing {}
  foreach layer $keepout_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
          [covers $box $x0 $y0 $x1 $y1 $keepout_margin]} {
        set found 1
      }
    }
    if {!$found} { lappend missing $layer }
  }
  if {[llength $missing]} { lappend faults "no routing blockage on [join $missing {, }]" }

  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} { lappend faults "[llength $inside] cells inside: [listed $inside]" }

  set wired {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer in $keepout_layers && [overlaps $box $x0 $y0 $x1 $y1]} {
          lappend wired "[$net getName] on $layer"
        }
      }
    }
  }
  if {[llength $wired]} { lappend faults "supply wires inside: [listed [lsort -unique $wired]]" }

  set text [format "%.0f x %.0f um at (%.1f, %.1f)" $keepout_size $keepout_size $x0 $y0]
  if {[llength $faults]} {
    report keepout 0 "$text: [join $faults {; }]"
  } else {
    report keepout 1 "$text: placement and $keepout_layers blocked, no cell or supply wire inside"
  }
}}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

if {$block ne ""} { check pins {
  set edge [expr {0.1 * $dbu}]
  set lane_pins 0
  set other_pins 0
  set faults {}
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      lappend faults "$name unplaced"
      continue
    }
    set west 1
    set east 1
    set south 1
    set north 1
    foreach box $boxes {
      if {[$box xMin] > [$die xMin] + $edge} { set west 0 }
      if {[$box xMax] < [$die xMax] - $edge} { set east 0 }
      if {[$box yMax] > [$die yMin] + [$die dy] / 2} { set south 0 }
      if {[$box yMin] < [$die yMin] + [$die dy] / 2} { set north 0 }
    }
    if {[regexp {^(?:wr|rd)([01])_} $name -> lane] || [regexp {^[wr]clk([01])$} $name -> lane]} {
      incr lane_pins
      if {!$west} {
        lappend faults "$name off the west edge"
      } elseif {$lane == 0 && !$south} {
        lappend faults "$name not in the south half"
      } elseif {$lane == 1 && !$north} {
        lappend faults "$name not in the north half"
      }
    } else {
      incr other_pins
      if {!$east} { lappend faults "$name off the east edge" }
    }
  }
  if {[llength $faults]} {
    report pins 0 "[llength $faults] pins misplaced: [listed $faults]"
  } else {
    report pins 1 "$lane_pins lane pins west (lane 0 south, lane 1 north), $other_pins others east"
  }
}}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {$block ne ""} { check macros {
  set faults {}
  set found [dict create]
  set logs {}
  set maps {}
  set progs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set kind [$master getName]
    set name [$inst getName]
    dict incr found $kind
    set box [$inst getBBox]

    set facing 1
    foreach iterm [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
      if {[[$iterm getBBox] xMin] - [$box xMin] > $macro_pin_depth * $dbu} { set facing 0 }
    }
    if {!$facing} { lappend faults "$name pins not facing west ([$inst getOrient])" }

    set lane -1
    regexp {u_rlane([01])} $name -> lane
    set entry [list $name $lane [expr {[um [$box xMin]] - $die_x}] [expr {[um [$box xMax]] - $die_x}] \
      [um [$box yMin]] [um [$box yMax]]]
    switch -- $kind {
      fakeram_256x64  { lappend logs $entry }
      fakeram7_256x32 { lappend maps $entry }
      fakeram7_64x28  { lappend progs $entry }
    }
  }
  foreach {kind count} $macro_counts {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $count} { lappend faults "$have $kind, not $count" }
  }
  dict for {kind count} $found {
    if {![dict exists $macro_counts $kind]} { lappend faults "unexpected macro $kind" }
  }

  # Lanes by half: lane 0 south, lane 1 north.
  foreach entry [concat $logs $maps] {
    lassign $entry name lane west east bottom top
    if {$lane == 0 && $top > $mid_y} { lappend faults "$name not in the south half" }
    if {$lane == 1 && $bottom < $mid_y} { lappend faults "$name not in the north half" }
    if {$lane < 0} { lappend faults "$name belongs to no lane" }
  }

  set log_east 0.0
  foreach entry $logs {
    lassign $entry name lane west east
    if {$west < [lindex $log_column 0] || $east > [lindex $log_column 1]} {
      lappend faults [format "%s at %.1f to %.1f um, outside the log column" $name $west $east]
    }
    set log_east [expr {max($log_east, $east)}]
    foreach other $logs {
      if {[lindex $other 1] == $lane && abs([lindex $other 2] - $west) > $macro_pin_depth} {
        lappend faults "$name and [lindex $other 0] not stacked in one column"
      }
    }
  }
  set map_east $log_east
  foreach entry $maps {
    lassign $entry name lane west east
    if {$west < $log_east || $east > $map_column_east} {
      lappend faults [format "%s at %.1f to %.1f um, outside the map column" $name $west $east]
    }
    set map_east [expr {max($map_east, $east)}]
  }
  foreach entry $progs {
    lassign $entry name lane west east bottom top
    if {($west + $east) / 2 < $map_east} {
      lappend faults [format "%s centred at %.1f um, west of the east strip" $name [expr {($west + $east) / 2}]]
    }
    if {abs(($bottom + $top) / 2 - $mid_y) > $prog_centre_tolerance} {
      lappend faults "$name not at mid-height"
    }
  }

  if {[llength $faults]} {
    report macros 0 [join [lsort -unique $faults] "; "]
  } else {
    report macros 1 [format "%d macros, pins west; logs to %.1f um, maps to %.1f um, program store east" \
      [llength [concat $logs $maps $progs]] $log_east $map_east]
  }
}}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs reached from a net through buffers, and the output ports.
proc next_in_chain {net} {
  set inputs {}
  set ports {}
  set queue [list $net]
  set depth 0
  while {[llength $queue] && $depth < 8} {
    set later {}
    foreach net $queue {
      lappend ports {*}[output_ports $net]
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [[$inst getMaster] getName]]} {
          lappend inputs $iterm
        } elseif {[is_buffer $inst]} {
          lappend later [[lindex [signal_pins $inst OUTPUT] 0] getNet]
        }
      }
    }
    if {[llength $inputs] || [llength $ports]} break
    set queue $later
    incr depth
  }
  list $inputs $ports
}

if {$block ne ""} { check scan_chains {
  set faults {}
  set on_chain [dict create]
  set lengths {}
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "scan_in\[$index\] missing or unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set end ""
    while 1 {
      lassign [next_in_chain $net] inputs ports
      if {[llength $inputs] > 1} {
        lappend faults "chain $index branches after $length flops"
        break
      }
      if {![llength $inputs]} {
        if {[llength $ports]} { set end [lindex $ports 0] }
        break
      }
      set flop [[lindex $inputs 0] getInst]
      set name [$flop getName]
      if {[dict exists $on_chain $name]} {
        lappend faults "chain $index meets $name twice"
        break
      }
      dict set on_chain $name $index
      incr length
      if {[matches_any $name $sync_first_patterns]} {
        lappend faults "chain $index holds synchronizer first stage $name"
      }
      set clock_pin [pin_of $flop CLK]
      lappend clocks [clock_root [$clock_pin getNet]]
      set output [lindex [signal_pins $flop OUTPUT] 0]
      set net [$output getNet]
      if {$net eq "NULL"} break
    }
    lappend lengths $length
    if {$end ne "scan_out\[$index\]"} {
      lappend faults "chain $index ends at [expr {$end eq {} ? {no port} : $end}] after $length flops"
    }
    set clocks [lsort -unique $clocks]
    set expected [lindex $chain_clocks $index]
    if {[llength $clocks] > 1} {
      lappend faults "chain $index mixes [join $clocks {, }]"
    } elseif {[llength $clocks] && $clocks ne $expected} {
      lappend faults "chain $index on $clocks, not $expected"
    }
    if {$length > $chain_length_max} {
      lappend faults "chain $index holds $length flops, over $chain_length_max"
    }
    if {$length == 0} { lappend faults "chain $index holds no flop" }
  }

  set flops 0
  set synchronizers 0
  set spares 0
  set off_chain {}
  set spares_chained {}
  foreach inst [$block getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} continue
    incr flops
    set name [$inst getName]
    set spare [matches_any $name $spare_patterns]
    if {[dict exists $on_chain $name]} {
      if {$spare} { lappend spares_chained $name }
      continue
    }
    if {$spare} {
      incr spares
    } elseif {[matches_any $name [concat $sync_first_patterns $sync_other_patterns]]} {
      incr synchronizers
    } else {
      lappend off_chain $name
    }
  }
  if {[llength $off_chain]} { lappend faults "[llength $off_chain] flops on no chain: [listed $off_chain]" }
  if {[llength $spares_chained]} { lappend faults "[llength $spares_chained] spare flops chained: [listed $spares_chained]" }

  if {[llength $faults]} {
    report scan_chains 0 [join $faults "; "]
  } else {
    report scan_chains 1 [format "%d chains of %d to %d flops (at most %d), one clock each; %d of %d flops chained, %d synchronizer and %d spare flops off" \
      [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
      $chain_length_max [dict size $on_chain] $flops $synchronizers $spares]
  }
}}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

if {$block ne ""} { check scan_enable {
  set faults {}
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_en missing or unconnected" }
  set root [$port getNet]
  set direct 0
  foreach iterm [loads $root] {
    if {![is_buffer [$iterm getInst]]} { incr direct }
  }
  if {$direct} { lappend faults "the port drives $direct pins other than buffers" }

  set reached [dict create]
  set buffers 0
  set widest 0
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set later {}
    foreach item $queue {
      lassign $item net inverted
      set fanout [llength [loads $net]]
      set widest [expr {max($widest, $fanout)}]
      if {$fanout > $scan_en_fanout_max} { lappend faults "[$net getName] drives $fanout pins" }
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $inst]} {
          incr buffers
          lappend later [list [[lindex [signal_pins $inst OUTPUT] 0] getNet] \
            [expr {$inverted ^ [is_inverter $inst]}]]
        } elseif {$pin eq "SE" && ([is_scan_flop $master] || [is_gate $master])} {
          dict set reached [$inst getName] $inverted
        } else {
          lappend faults "scan_en reaches [$inst getName]/$pin"
        }
      }
    }
    set queue $later
  }

  set missed {}
  set pins 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_scan_flop $master] && ![is_gate $master]} continue
    incr pins
    set name [$inst getName]
    if {![dict exists $reached $name]} {
      lappend missed $name
    } elseif {[dict get $reached $name]} {
      lappend faults "$name gets scan_en inverted"
    }
  }
  if {[llength $missed]} { lappend faults "[llength $missed] SE pins not on scan_en: [listed $missed]" }

  if {[llength $faults]} {
    report scan_enable 0 [join [lrange $faults 0 5] "; "]
  } else {
    report scan_enable 1 "$pins SE pins through $buffers buffers, at most $widest loads a net (limit $scan_en_fanout_max)"
  }
}}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Make assignments of one file; later lines win, ?= only sets an unset name.
proc read_settings {file} {
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set values [dict create]
  foreach line [split $text "\n"] {
    regsub {#.*$} $line "" line
    if {![regexp {^\s*(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*?)\s*$} \
            $line -> name operator value]} continue
    switch -- $operator {
      "?=" { if {![dict exists $values $name]} { dict set values $name $value } }
      "+=" { dict append values $name " $value" }
      default { dict set values $name $value }
    }
  }
  return $values
}

check routing {
  set settings [read_settings $settings_file]
  if {![dict exists $settings MAX_ROUTING_LAYER]} {
    report routing 0 "MAX_ROUTING_LAYER not set in $settings_file"
  } else {
    set layer [string trim [dict get $settings MAX_ROUTING_LAYER]]
    report routing [expr {$layer eq $max_routing_layer}] \
      "MAX_ROUTING_LAYER = $layer in [file tail $settings_file] (target $max_routing_layer)"
  }
}

puts "check_targets: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
