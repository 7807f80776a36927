# ============================================================================
# eco.tcl
# Timing and electrical repair of the routed block
# ============================================================================

set started [clock seconds]
set_thread_count $::env(ECO_THREADS)

# The stage runs once for each mode, shift first, each on the database that
# the run before wrote. Only the functional run writes the constraints that
# the final stage reads.
set mode    $::env(ECO_MODE)
set routed  $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set written $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
file delete -force $written
if { $mode eq "func" } {
  file delete -force $::env(RESULTS_DIR)/5_route.sdc
}

# ----------------------------------------------------------------------------
# Routed block, parasitics and constraints
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $routed
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# The kit has one set of extraction rules. The file is read for each corner
# on its own, because one read for all corners left fast hold a few ps off.
proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}

proc read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set spef $::env(OBJECTS_DIR)/5_4_eco.spef
extract $spef

# Port budgets count from the mean clock arrival at the registers, which
# the constraints take from the extracted tree. Their loads then need the
# parasitics read once more.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set setup_margin  $::env(ECO_SETUP_MARGIN)
set hold_margin   $::env(ECO_HOLD_MARGIN)
if { $mode eq "shift" } {
  set hold_margin $::env(ECO_SHIFT_HOLD_MARGIN)
}
set window_margin $::env(ECO_WINDOW_MARGIN)

# Window outputs below the target are sized towards the middle of their
# window, and only those left below the margin fail the stage.
set window_target $::env(ECO_WINDOW_TARGET)
if { $window_target < $window_margin } {
  error "ECO: window target [format %+.1f $window_target] ps below the margin [format %+.1f $window_margin] ps"
}

# Write window outputs, 168 a lane
set window_ports [get_ports {wr0_* wr1_*}]
set window_names [lmap port $window_ports { get_full_name $port }]
if { [llength $window_ports] != 336 } {
  error "ECO: [llength $window_ports] write window outputs, not 336"
}

proc is_window_path { path } {
  expr { [get_full_name [get_property $path endpoint]] in $::window_names }
}

proc least { values } {
  tcl::mathfunc::min {*}$values
}

# Register paths, windows and limits
proc measure { } {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach {check delay margin} [list setup max $::setup_margin hold min $::hold_margin] {
      set slacks {}
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        if { ![is_window_path $path] } {
          lappend slacks [get_property $path slack]
        }
      }
      if { [llength $slacks] == 0 } {
        error "ECO: no $check path timed at the $corner corner"
      }
      set failing 0
      foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if { ![is_window_path $path] } {
          incr failing
        }
      }
      set window [lmap path [find_timing_paths -corner $corner -path_delay $delay -to $::window_ports \
                               -group_path_count 100000 -endpoint_path_count 1] { get_property $path slack }]
      if { [llength $window] != [llength $::window_ports] } {
        error "ECO: $check of [llength $window] of [llength $::window_ports] window outputs timed at the $corner corner"
      }
      dict set figures $corner $check [least $slacks]
      dict set figures $corner ${check}_failing $failing
      dict set figures $corner window_$check [least $window]
    }
  }
  dict set figures slew        [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout      [sta::max_fanout_violation_count]
  return $figures
}

proc report_figures { label figures } {
  foreach corner $::env(CORNERS) {
    set at [dict get $figures $corner]
    puts [format "ECO %s %s: setup %+.1f ps (%d below %+.1f), hold %+.1f ps (%d below %+.1f),\
                  window setup %+.1f ps, window hold %+.1f ps" \
      $label $corner [dict get $at setup] [dict get $at setup_failing] $::setup_margin \
      [dict get $at hold] [dict get $at hold_failing] $::hold_margin \
      [dict get $at window_setup] [dict get $at window_hold]]
  }
  puts [format "ECO %s: slew %d, capacitance %d, fanout %d violations" $label \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
}

# Checks below their margins, the windows below the given one
proc misses { figures kind {window_limit {}} } {
  if { $window_limit eq {} } {
    set window_limit $::window_margin
  }
  set found {}
  foreach corner $::env(CORNERS) {
    set at [dict get $figures $corner]
    if { $kind eq "registers" } {
      foreach {check margin} [list setup $::setup_margin hold $::hold_margin] {
        if { [dict get $at $check] < $margin } {
          lappend found [format "%s %s %+.1f ps" $corner $check [dict get $at $check]]
        }
      }
    } else {
      foreach check {setup hold} {
        if { [dict get $at window_$check] < $window_limit } {
          lappend found [format "%s window %s %+.1f ps" $corner $check [dict get $at window_$check]]
        }
      }
    }
  }
  if { $kind eq "registers" } {
    foreach limit {slew capacitance fanout} {
      if { [dict get $figures $limit] > 0 } {
        lappend found "[dict get $figures $limit] $limit violations"
      }
    }
  }
  return $found
}

set before [measure]
report_figures "$mode before" $before
set register_misses [misses $before registers]
set window_misses {}
if { $mode eq "func" } {
  set window_misses [misses $before windows $window_target]
}

if { [llength $register_misses] == 0 && [llength $window_misses] == 0 } {
  set setup  [least [lmap corner $::env(CORNERS) { dict get $before $corner setup }]]
  set hold   [least [lmap corner $::env(CORNERS) { dict get $before $corner hold }]]
  set window [least [lmap corner $::env(CORNERS) {
    least [list [dict get $before $corner window_setup] [dict get $before $corner window_hold]] }]]
  puts [format "ECO: nothing to repair in $mode (setup %+.1f ps, hold %+.1f ps, window %+.1f ps,\
                slew, capacitance and fanout clean, %d s)" $setup $hold $window \
    [expr { [clock seconds] - $started }]]
  file copy -force $routed $written
  if { $mode eq "func" } {
    file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
  }
  exit
}
puts "ECO: repair in $mode of [join [concat $register_misses $window_misses] {, }]"

# ----------------------------------------------------------------------------
# State before repair
# ----------------------------------------------------------------------------

# Fill cells give way to the repair's new cells, but for those that hold the
# slots beside the write lanes' inverters and port buffers, which only a
# new size of such a cell may take.
proc remove_plain_fillers { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" && ![string match *_reserve_* [$inst getName]] } {
      odb::dbInst_destroy $inst
    }
  }
}

remove_plain_fillers
global_route -start_incremental

# Master, location and status of each cell
proc cells { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      continue
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $found
}

# Pins of each signal net
proc net_pins { } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $found
}

set original_cells [cells]
set original_pins  [net_pins]

# Inverters and port buffers of the write lanes, which placement fixed at
# their pins with dont_touch. This stage alone sizes them, in their slots.
set lane_sized {}
foreach entry [split [[odb::dbStringProperty_find $block write_lane_cells] getValue] "\n"] {
  set master [[$block findInst [lindex $entry 0]] getMaster]
  if { [regexp {^(INV|BUF)x} [$master getName]] && ![regexp {^wclk|_scan_buffer$} [lindex $entry 0]] } {
    dict set lane_sized [lindex $entry 0] 1
  }
}

# Write lane cells and nets, and the spare cells, all dont_touch
set clock_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && ![dict exists $lane_sized [$inst getName]] } {
    lappend clock_cells [$inst getName]
  }
}
set clock_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    lappend clock_nets [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Repair of the register paths and the limits
# ----------------------------------------------------------------------------

# The launch flop, inverter and port buffer of each window output keep
# their size, and the port buffers' arcs are disabled meanwhile, because
# hold repair would otherwise pad the windows towards the register margin.
set window_cells {}
set port_buffers {}
foreach path [find_timing_paths -path_delay max -to $window_ports -group_path_count 100000 -endpoint_path_count 1] {
  set port  [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_full_name $pin] ne $port } {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  dict set window_cells $port [lsort -unique $cells]
  lappend port_buffers [lindex $cells end]
}
set held_cells {}
foreach name [lsort -unique [concat {*}[dict values $window_cells]]] {
  if { ![[$block findInst $name] isDoNotTouch] } {
    lappend held_cells $name
  }
}

# Repair of the given misses with the window cells held
proc repair_registers { misses } {
  if { [llength $::held_cells] > 0 } {
    set_dont_touch $::held_cells
  }
  set_disable_timing [get_cells $::port_buffers]
  repair_design
  if { [llength [lsearch -all -inline $misses {* setup *}]] > 0 } {
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal
  }
  if { [llength [lsearch -all -inline $misses {* hold *}]] > 0 } {
    repair_timing -hold -hold_margin $::hold_margin {*}$::env(PNR_ECO_HOLD_OPTIONS)
  }
  unset_disable_timing [get_cells $::port_buffers]
  if { [llength $::held_cells] > 0 } {
    unset_dont_touch $::held_cells
  }
}

repair_registers $register_misses

# ----------------------------------------------------------------------------
# Write windows, on the data side only
# ----------------------------------------------------------------------------

# Least slack of one window output
proc window_slack { port } {
  set slacks {}
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $delay -to $port] 0]
      lappend slacks [get_property $path slack]
    }
  }
  least $slacks
}

# Same family, any drive and threshold
proc sizes { inst } {
  set master [[$inst getMaster] getName]
  set family [string range $master 0 [string first x $master]]
  set kind   [expr { [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_inverter] ?
                     "is_inverter" : "is_buffer" }]
  set found {}
  foreach cell [get_lib_cells $family*] {
    if { [get_property $cell $kind] && ![get_property $cell dont_use] } {
      lappend found [get_name $cell]
    }
  }
  lsort -unique $found
}

# Cells and blockages of each row, as {xmin xmax name}, keyed by the row's
# lower edge. Fill cells are left out, and so are cells that repair
# added, because detailed placement moves them afterwards.
proc row_occupancy { new_cells } {
  set block  [ord::get_db_block]
  set height [[lindex [$block getRows] 0] getBBox]
  set height [expr { [$height yMax] - [$height yMin] }]
  set rows {}
  foreach inst [$block getInsts] {
    if { [dict exists $new_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $height } {
      dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $height } {
      dict lappend rows $y [list [$box xMin] [$box xMax] blockage]
    }
  }
  return $rows
}

# True where the cell's box overlaps nothing else in its row and lies
# inside a row of the core
proc fits_in_row { inst } {
  set box  [$inst getBBox]
  set name [$inst getName]
  set inside 0
  foreach row [[ord::get_db_block] getRows] {
    set area [$row getBBox]
    if { [$area yMin] == [$box yMin] && [$area xMin] <= [$box xMin] && [$box xMax] <= [$area xMax] } {
      set inside 1
      break
    }
  }
  if { !$inside || ![dict exists $::occupancy [$box yMin]] } {
    return 0
  }
  foreach entry [dict get $::occupancy [$box yMin]] {
    lassign $entry low high other
    if { $other ne $name && $low < [$box xMax] && [$box xMin] < $high } {
      return 0
    }
  }
  return 1
}

# Gives the cell a master and moves it so that it keeps its left or its
# right edge, whichever fits. Returns 0, with the cell as it was, where
# neither fits. A write lane cell keeps its left edge, since its slot lies
# east of it.
proc resize_in_place { inst size } {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set left  [[$inst getBBox] xMin]
  set right [[$inst getBBox] xMax]
  set edges [expr { [dict exists $::lane_sized $name] ? "left" : "left right" }]
  replace_cell $name $size
  foreach edge $edges {
    set box   [$inst getBBox]
    set shift [expr { $edge eq "left" ? $left - [$box xMin] : $right - [$box xMax] }]
    lassign [$inst getLocation] now_x now_y
    $inst setLocation [expr { $now_x + $shift }] $now_y
    if { [fits_in_row $inst] } {
      return 1
    }
  }
  replace_cell $name $master
  $inst setLocation $x $y
  return 0
}

# Filler cells of a slot that a write lane cell's new size covers
proc clear_slot { inst } {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if { [[$other getMaster] getType] eq "CORE_SPACER" && [$other_box yMin] == [$box yMin] &&
         [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] } {
      odb::dbInst_destroy $other
    }
  }
}

# Occupancy kept up to date for a cell that took a new size and place
proc occupy { inst } {
  set box  [$inst getBBox]
  set name [$inst getName]
  set kept [lsearch -all -inline -not -index 2 [dict get $::occupancy [$box yMin]] $name]
  lappend kept [list [$box xMin] [$box xMax] $name]
  dict set ::occupancy [$box yMin] $kept
}

# Each inverter and port buffer of an output below the target takes the
# size that gives it the most slack, provided the larger cell fits where
# it stands. The launch flop and the clock side stay. A size must gain
# more than ECO_WINDOW_STEP ps to be taken.
proc size_windows { target new_cells } {
  set block [ord::get_db_block]
  set ::occupancy [row_occupancy $new_cells]
  set step $::env(ECO_WINDOW_STEP)
  set changed {}
  foreach port $::window_ports {
    set slack [window_slack $port]
    if { $slack >= $target } {
      continue
    }
    foreach name [dict get $::window_cells [get_full_name $port]] {
      set inst [$block findInst $name]
      set cell [get_lib_cells -of_objects [get_cells $name]]
      set lane_cell [dict exists $::lane_sized $name]
      if { ([$inst isDoNotTouch] && !$lane_cell) ||
           !([get_property $cell is_inverter] || [get_property $cell is_buffer]) } {
        continue
      }
      $inst setDoNotTouch 0
      set best     [[$inst getMaster] getName]
      set place    [$inst getLocation]
      set original $best
      foreach size [sizes $inst] {
        if { $size eq $original || ![resize_in_place $inst $size] } {
          continue
        }
        set trial [window_slack $port]
        if { $trial > $slack + $step } {
          set slack $trial
          set best  $size
          set place [$inst getLocation]
        }
        replace_cell $name $original
        $inst setLocation {*}[dict get $::cell_places $name]
      }
      if { $best ne $original } {
        replace_cell $name $best
        $inst setLocation {*}$place
        occupy $inst
        if { $lane_cell } {
          clear_slot $inst
        }
        lappend changed $name
      }
      $inst setDoNotTouch $lane_cell
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

# Only cells that repair added move. The others, resized window cells
# included, are locked meanwhile and get their own status back.
proc place_changes { before } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  check_placement
}

# Nets whose pins changed, or whose cells changed or moved, lose their
# wires and are routed again
proc route_changes { before_cells before_pins } {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_pins] {
    if { ![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins } {
      dict set touched $name 1
    }
  }
  dict for {name state} [cells] {
    if { [dict exists $before_cells $name] && [lrange [dict get $before_cells $name] 0 1] eq [lrange $state 0 1] } {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets to route again"

  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  file delete -force $drc_report
  set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

  # The router can stop on a pin without an access point (DRT-1231) on a
  # net that the ECO did not touch. Every signal wire is then destroyed,
  # the guides kept, and the route is run once more.
  if { [catch { detailed_route {*}$route_args } message] } {
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    puts "ECO: $message, routing every signal net again"
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }

  # Router and antenna violations
  if { ![file exists $drc_report] } {
    error "ECO: no router report $drc_report"
  }
  set violations [regexp -all -line {^\s*violation type} [read [set file [open $drc_report]]]]
  close $file
  if { $violations > 0 || [file size $drc_report] > 0 } {
    error "ECO: router left $violations violations, see $drc_report"
  }
  if { [check_antennas] > 0 } {
    error "ECO: antenna violations after routing"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  return [dict size $touched]
}

# Least window slack of a set of figures
proc least_window { figures } {
  least [lmap corner $::env(CORNERS) {
    least [list [dict get $figures $corner window_setup] [dict get $figures $corner window_hold]] }]
}

# ----------------------------------------------------------------------------
# Rounds of window sizing, placement and routing
# ----------------------------------------------------------------------------

# The first round sizes on the router's wires and places and routes the
# register repair with it. Each later round repairs the register misses
# that the round before left on its routed wires, and sizes again while an
# output stays below the target. A round that has nothing to do, or that
# leaves no register miss and does not raise the least window slack, ends
# the rounds.
set rounds $::env(ECO_WINDOW_ROUNDS)
set cell_places {}
dict for {name state} $original_cells {
  dict set cell_places $name [lindex $state 1]
}
set round_cells $original_cells
set round_pins  $original_pins
set routed_nets 0
set after       $before
for { set round 1 } { $round <= $rounds } { incr round } {
  if { $round > 1 } {
    set round_cells [cells]
    set round_pins  [net_pins]
    dict for {name state} $round_cells {
      dict set cell_places $name [lindex $state 1]
    }
  }
  set new_cells {}
  dict for {name state} [cells] {
    if { ![dict exists $round_cells $name] } {
      dict set new_cells $name 1
    }
  }
  set sized {}
  if { $mode eq "func" } {
    set sized [size_windows $window_target $new_cells]
  }
  puts "ECO: round $round sizes [llength $sized] window cells"
  if { $round > 1 } {
    set register_misses [misses $after registers]
    if { [llength $sized] == 0 && [llength $register_misses] == 0 } {
      break
    }
    remove_plain_fillers
    global_route -start_incremental
    if { [llength $register_misses] > 0 } {
      puts "ECO: round $round repairs [join $register_misses {, }]"
      repair_registers $register_misses
    }
  }

  place_changes $round_cells
  set routed_nets [expr { $routed_nets + [route_changes $round_cells $round_pins] }]

  set previous $after
  extract $spef
  set after [measure]
  report_figures "$mode round $round" $after

  set register_misses [misses $after registers]
  if { [llength $register_misses] > 0 } {
    continue
  }
  if { $mode ne "func" || [llength [misses $after windows $window_target]] == 0 } {
    break
  }
  if { $round > 1 && [least_window $after] <= [least_window $previous] } {
    puts [format "ECO: round %d left the least window at %+.1f ps, from %+.1f ps" $round \
      [least_window $after] [least_window $previous]]
    break
  }
}

# Write lane clock side and spare cells unchanged
set placed [cells]
foreach name [concat $clock_cells $clock_nets] {
  set object [expr { $name in $clock_cells ? [$block findInst $name] : [$block findNet $name] }]
  if { $object eq "NULL" || ![$object isDoNotTouch] } {
    error "ECO: dont_touch object $name lost or no longer dont_touch"
  }
}
foreach name $clock_cells {
  if { [lrange [dict get $placed $name] 0 1] ne [lrange [dict get $original_cells $name] 0 1] } {
    error "ECO: dont_touch cell $name changed"
  }
}
foreach name [dict keys $lane_sized] {
  if { ![[$block findInst $name] isDoNotTouch] ||
       [lindex [dict get $placed $name] 1] ne [lindex [dict get $original_cells $name] 1] } {
    error "ECO: write lane cell $name moved or no longer dont_touch"
  }
}

# Supplies of the new cells
set added   {}
set resized {}
set moved   {}
dict for {name state} $placed {
  if { ![dict exists $original_cells $name] } {
    lappend added $name
    continue
  }
  lassign [dict get $original_cells $name] master location
  if { [lindex $state 0] ne $master } {
    lappend resized $name
  } elseif { [lindex $state 1] ne $location } {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $original_cells] {
  if { ![dict exists $placed $name] } {
    lappend removed $name
  }
}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "ECO: supply pin [$iterm getName] of a new cell unconnected"
    }
  }
}

# ----------------------------------------------------------------------------
# Figures after repair
# ----------------------------------------------------------------------------

report_figures "$mode after" $after

puts [format "ECO: %d cells added, %d resized, %d removed, %d moved, %d nets routed again" \
  [llength $added] [llength $resized] [llength $removed] [llength $moved] $routed_nets]
foreach name [lsort $added] {
  puts [format "ECO added   %-50s %s" $name [lindex [dict get $placed $name] 0]]
}
foreach name [lsort $resized] {
  puts [format "ECO resized %-50s %s -> %s" $name [lindex [dict get $original_cells $name] 0] \
    [lindex [dict get $placed $name] 0]]
}
foreach name [lsort $removed] {
  puts [format "ECO removed %-50s %s" $name [lindex [dict get $original_cells $name] 0]]
}

set remaining [misses $after registers]
if { $mode eq "func" } {
  set remaining [concat $remaining [misses $after windows]]
}
if { [llength $remaining] > 0 } {
  error "ECO: misses left after repair: [join $remaining {, }]"
}

write_db $written
if { $mode eq "func" } {
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
}
puts "ECO: repaired in [expr { [clock seconds] - $started }] s"
