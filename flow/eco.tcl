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

remove_fillers
global_route -start_incremental

# Master, location and status of each cell
proc cells { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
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

# Write lane clock cells and nets
set clock_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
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
set_dont_touch $held_cells
set_disable_timing [get_cells $port_buffers]

repair_design
if { [llength [lsearch -all -inline $register_misses {* setup *}]] > 0 } {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
}
if { [llength [lsearch -all -inline $register_misses {* hold *}]] > 0 } {
  repair_timing -hold -hold_margin $hold_margin {*}$::env(PNR_ECO_HOLD_OPTIONS)
}

unset_disable_timing [get_cells $port_buffers]
unset_dont_touch $held_cells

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

# Each inverter and port buffer of a missing output takes the size that
# gives it the most slack. The launch flop and the clock side stay.
if { [llength $window_misses] > 0 } {
  foreach port $window_ports {
    set slack [window_slack $port]
    if { $slack >= $window_target } {
      continue
    }
    foreach name [dict get $window_cells [get_full_name $port]] {
      set inst [$block findInst $name]
      set cell [get_lib_cells -of_objects [get_cells $name]]
      if { [$inst isDoNotTouch] || !([get_property $cell is_inverter] || [get_property $cell is_buffer]) } {
        continue
      }
      set best [[$inst getMaster] getName]
      foreach size [sizes $inst] {
        replace_cell $name $size
        set trial [window_slack $port]
        if { $trial > $slack } {
          set slack $trial
          set best  $size
        }
      }
      replace_cell $name $best
    }
  }
  set sized [measure]
  set remaining [misses $sized windows]
  if { [llength $remaining] > 0 } {
    report_figures "$mode sized" $sized
    error "ECO: write window below [format %+.1f $window_margin] ps after sizing: [join $remaining {, }]"
  }
}

# ----------------------------------------------------------------------------
# Placement of the changes
# ----------------------------------------------------------------------------

# Only new and changed cells move. The others are locked meanwhile and get
# their own status back.
set repaired [cells]
set unchanged {}
dict for {name state} $repaired {
  if { [dict exists $original_cells $name] &&
       [lrange [dict get $original_cells $name] 0 1] eq [lrange $state 0 1] } {
    lappend unchanged $name
    [$block findInst $name] setPlacementStatus LOCKED
  }
}
detailed_placement
foreach name $unchanged {
  [$block findInst $name] setPlacementStatus [lindex [dict get $original_cells $name] 2]
}
check_placement

set placed [cells]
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

# Write lane clock side unchanged
foreach name [concat $clock_cells $clock_nets] {
  set object [expr { $name in $clock_cells ? [$block findInst $name] : [$block findNet $name] }]
  if { $object eq "NULL" || ![$object isDoNotTouch] } {
    error "ECO: write lane clock object $name lost or no longer dont_touch"
  }
}
foreach name $clock_cells {
  if { [lrange [dict get $placed $name] 0 1] ne [lrange [dict get $original_cells $name] 0 1] } {
    error "ECO: write lane clock cell $name changed"
  }
}

# ----------------------------------------------------------------------------
# Routing of the changes
# ----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires
set touched {}
dict for {name pins} [net_pins] {
  if { ![dict exists $original_pins $name] || [dict get $original_pins $name] ne $pins } {
    dict set touched $name 1
  }
}
foreach name [concat $added $resized $moved] {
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

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. Every signal wire is then destroyed, the
# guides kept, and the route is run once more.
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

# Supplies of the new cells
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

extract $spef
set after [measure]
report_figures "$mode after" $after

puts [format "ECO: %d cells added, %d resized, %d removed, %d moved, %d nets routed again" \
  [llength $added] [llength $resized] [llength $removed] [llength $moved] [dict size $touched]]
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
