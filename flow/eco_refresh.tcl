# ============================================================================
# eco_refresh.tcl
# Functional ECO of changed cones on the routed block
# ============================================================================

set started [clock seconds]
set_thread_count $::env(ECO_THREADS)

proc step { label } {
  puts [format "Functional ECO: %-34s %4d s" $label [expr { [clock seconds] - $::started }]]
}

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_RELEASED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set written $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
file delete -force $written

# The database keeps brackets of escaped names escaped.
proc db_name { name } {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc must_inst { name } {
  set inst [find_inst $name]
  if { $inst eq "NULL" } {
    error "Functional ECO: no instance $name in the database"
  }
  return $inst
}

proc is_buffer { inst } {
  regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set changes {}
set file [open $::env(ECO_CHANGES) r]
while { [gets $file line] >= 0 } {
  if { [string trim $line] ne "" } {
    lappend changes $line
  }
}
close $file
puts "Functional ECO: [llength $changes] changes read from $::env(ECO_CHANGES)"

# Masters, places and states before the change
proc cells { } {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $found
}

proc net_pins { } {
  set found {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set found [$net getName] [lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] \
                                                 [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $found
}

remove_fillers
set original_cells [cells]
set original_pins  [net_pins]
global_route -start_incremental
step "database read"

# Worst clock sink slew and leaf fanout of the tree before the change
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf nets of a clock root, through buffers and an even number of
# inverters, never through a clock gate and never on a held spine.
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
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      if { [$master isSequential] } {
        incr registers
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set flip [string match *INV* [$master getName]]
      lappend nets [list [$output getNet] [expr { $inverted ^ $flip }]]
    }
    if { $registers > 0 && !$inverted && ![$net isDoNotTouch] } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend found $iterm
    }
  }
  return $found
}

# Leaves of each clock that a new flop takes, with their most sinks and
# their worst clock pin slew before the change
set clock_limits {}
foreach change $changes {
  if { [lindex $change 0] ne "clock" || [dict exists $clock_limits [lindex $change 2]] } {
    continue
  }
  set source [lindex $change 2]
  lassign $source kind root_name
  if { $kind eq "port" } {
    set root [[$block findBTerm $root_name] getNet]
  } else {
    set root [[[must_inst $root_name] findITerm GCLK] getNet]
  }
  set leaves [leaf_nets $root]
  if { [llength $leaves] == 0 } {
    error "Functional ECO: no leaf net below $source"
  }
  set fanout_limit 0
  set slew_limit 0.0
  foreach net $leaves {
    set sinks [clock_sinks $net]
    set fanout_limit [expr { max($fanout_limit, [llength $sinks]) }]
    foreach iterm $sinks {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max]
      set slew_limit [expr { max($slew_limit, $slew) }]
    }
  }
  dict set clock_limits $source [list $root $fanout_limit $slew_limit]
  puts [format "Functional ECO: %s has %d leaf nets, at most %d sinks, clock pin slew at most %.1f ps" \
    $source [llength $leaves] $fanout_limit $slew_limit]
}

# ----------------------------------------------------------------------------
# Nets of cone leaves
# ----------------------------------------------------------------------------

set eco_nets {}
set tie_count 0

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "Functional ECO: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A port's logic hangs behind its input buffer.
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "Functional ECO: no port $name"
  }
  set net [$bterm getNet]
  set sinks [lmap iterm [$net getITerms] { $iterm getInst }]
  if { [llength $sinks] == 1 && [is_buffer [lindex $sinks 0]] } {
    set net [[[lindex $sinks 0] getFirstOutput] getNet]
  }
  return $net
}

# Database net of a reference of the changes; constants get a tie cell
# each, placed later beside their load.
proc reference_net { reference } {
  lassign $reference kind name pin
  switch -- $kind {
    net {
      if { ![dict exists $::eco_nets $name] } {
        error "Functional ECO: net $name is driven by no copied cell"
      }
      return [dict get $::eco_nets $name]
    }
    register {
      return [output_net [must_inst $name] QN]
    }
    port {
      return [port_net $name]
    }
    macro - gate - reuse {
      return [output_net [must_inst $name] $pin]
    }
    constant {
      set master [expr { $name eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]
      set tie_pin [expr { $name eq "1" ? "H" : "L" }]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] "eco_tie_$::tie_count"]
      set net [odb::dbNet_create $::block "eco_tie_${::tie_count}_net"]
      [$tie findITerm $tie_pin] connect $net
      incr ::tie_count
      return $net
    }
  }
  error "Functional ECO: reference $reference not understood"
}

# The load end of the buffers that serve one pin alone, so that a pin's
# hold buffers stay in front of its new cone.
proc chain_input { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] != 2 } {
      return $iterm
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch] } {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc reconnect { iterm net } {
  set iterm [chain_input $iterm]
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Registers: renamed, removed, added
# ----------------------------------------------------------------------------

set renamed {}
set removed_registers {}
set added_registers {}
set new_insts {}

foreach change $changes {
  if { [lindex $change 0] ne "register" } {
    continue
  }
  lassign $change - kind name master other
  switch -- $kind {
    changed {
      if { $other ne $name } {
        [must_inst $other] rename [db_name $name]
        lappend renamed "$other -> $name"
      }
    }
    removed {
      lappend removed_registers $name
    }
    added {
      lappend added_registers [list $name $master $other [lindex $change 5]]
    }
  }
}

# Scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the pin on the net where its path starts
proc scan_next { start } {
  set found {}
  set frontier [list [list $start {}]]
  set seen {}
  while { [llength $frontier] > 0 } {
    lassign [lindex $frontier 0] net entry
    set frontier [lrange $frontier 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm [expr { $entry eq {} ? $bterm : $entry }]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set here [expr { $entry eq {} ? $iterm : $entry }]
      if { $pin eq "SI" } {
        lappend found [list flop $iterm $here]
      } elseif { $pin eq "A" && [regexp {^(BUF|HB|INV)[0-9x]} [[$inst getMaster] getName]] } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend frontier [list [$output getNet] $here]
        }
      }
    }
  }
  return $found
}

# Flops of one chain, from its scan input to its scan output
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set chain_most   $::env(ECO_CHAIN_MOST)

proc chain_members { index } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while { 1 } {
    set targets [scan_next $net]
    if { [llength $targets] != 1 } {
      error "Functional ECO: chain $index reaches [llength $targets] scan inputs or outputs after [llength $members] flops"
    }
    lassign [lindex $targets 0] kind pin
    if { $kind eq "port" } {
      if { [$pin getName] ne "scan_out\[$index\]" } {
        error "Functional ECO: chain $index ends at [$pin getName]"
      }
      return $members
    }
    if { [llength $members] > 20000 } {
      error "Functional ECO: chain $index loops"
    }
    set inst [$pin getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# A removed register leaves its chain: what its output fed in the chain
# moves to its own scan input.
foreach name $removed_registers {
  set inst [must_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output  [[$inst findITerm QN] getNet]
  if { $scan_in ne "NULL" && $output ne "NULL" } {
    foreach target [scan_next $output] {
      lassign $target kind pin entry
      if { $kind eq "flop" } {
        $pin disconnect
        $pin connect $scan_in
      } else {
        $entry disconnect
        $entry connect $scan_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}

# Added registers are scan flops of the kind the scan swap uses, except
# in synchronizers.
foreach entry $added_registers {
  lassign $entry name master style output
  if { $style eq "scan" } {
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt] } {
      error "Functional ECO: added register $name is a $master, which has no scan twin"
    }
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if { $inst eq "NULL" } {
    error "Functional ECO: register $name could not be created"
  }
  set net [odb::dbNet_create $block [db_name $output]]
  [$inst findITerm QN] connect $net
  dict set eco_nets $output $net
  lappend new_insts $inst
}
step "registers"

# ----------------------------------------------------------------------------
# Copied cones
# ----------------------------------------------------------------------------

set copied {}
foreach change $changes {
  if { [lindex $change 0] ne "cell" } {
    continue
  }
  lassign $change - name master connections
  set cell [$db findMaster $master]
  if { $cell eq "NULL" } {
    error "Functional ECO: no master $master for $name"
  }
  set inst [odb::dbInst_create $block $cell [db_name $name]]
  foreach {pin reference} $connections {
    if { [lindex $reference 0] eq "drive" } {
      set net [odb::dbNet_create $block [db_name [lindex $reference 1]]]
      [$inst findITerm $pin] connect $net
      dict set eco_nets [lindex $reference 1] $net
    }
  }
  lappend copied [list $inst $connections]
  lappend new_insts $inst
}

foreach entry $copied {
  lassign $entry inst connections
  foreach {pin reference} $connections {
    if { [lindex $reference 0] ne "drive" } {
      [$inst findITerm $pin] connect [reference_net $reference]
    }
  }
}

# Endpoints onto their new cones
set endpoints 0
foreach change $changes {
  if { [lindex $change 0] ne "endpoint" } {
    continue
  }
  lassign $change - kind name pin reference
  set net [reference_net $reference]
  switch -- $kind {
    register - gate - macro {
      set iterm [[must_inst $name] findITerm $pin]
      if { $iterm eq "NULL" } {
        error "Functional ECO: $name has no pin $pin"
      }
      reconnect $iterm $net
    }
    port {
      set bterm [$block findBTerm $name]
      set driver [[$bterm getNet] getFirstOutput]
      if { $driver ne "NULL" && [is_buffer [$driver getInst]] && [[$bterm getNet] getITermCount] == 1 } {
        reconnect [[$driver getInst] findITerm A] $net
      } else {
        $bterm disconnect
        $bterm connect $net
      }
    }
  }
  incr endpoints
}
foreach inst [$block getInsts] {
  if { [string match eco_tie_* [$inst getName]] } {
    lappend new_insts $inst
  }
}
step "cones copied"

set new_names [lmap inst $new_insts { $inst getName }]

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A cell is dead when none of its outputs has a load. Flops, macros and
# physical cells are never swept; the other kinds are counted apart.
proc dead { inst } {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if { $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0) } {
      return 0
    }
  }
  return [expr { $outputs > 0 }]
}

proc sweep_kind { inst } {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getBTermCount] > 0 && [is_buffer $inst] } {
      return "port buffer"
    }
  }
  if { [string match scan_en_buffer* $name] } {
    return "scan_en tree"
  }
  set input [$inst getFirstInput]
  if { [regexp {^clk(buf|load|net)} $name] ||
       ($input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK") } {
    return "clock tree"
  }
  if { [string match TIE* [[$inst getMaster] getName]] } {
    return "tie"
  }
  return "logic"
}

# Candidates go by name, because a cell met twice may be gone already.
set swept {}
set candidates [lmap inst [$block getInsts] { $inst getName }]
while { [llength $candidates] > 0 } {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![dead $inst] } {
      continue
    }
    dict lappend swept [sweep_kind $inst] $name
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      $iterm disconnect
      if { [$iterm isOutputSignal] } {
        if { [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
          odb::dbNet_destroy $net
        }
      } else {
        lappend inputs $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $inputs] {
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" } {
        lappend next [[$driver getInst] getName]
      } elseif { [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
  set candidates [lsort -unique $next]
}
set new_insts {}
set is_new {}
foreach name $new_names {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    lappend new_insts $inst
    dict set is_new $inst 1
  }
}
foreach kind [lsort [dict keys $swept]] {
  puts [format "Functional ECO: swept %5d %s cells" [llength [dict get $swept $kind]] $kind]
}
foreach kind {"port buffer" "clock tree" "scan_en tree"} {
  if { [dict exists $swept $kind] } {
    puts "Functional ECO: swept $kind cells [join [dict get $swept $kind] { }]"
  }
}
step "dead logic swept"

# ----------------------------------------------------------------------------
# First places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centroid of the placed cells and ports that
# share a net with it; cells between new cells only wait for them.
set placed_new {}
set waiting $new_insts
while { [llength $waiting] > 0 } {
  set still {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst || ([dict exists $is_new $neighbour] && ![dict exists $placed_new $neighbour]) } {
          continue
        }
        if { [$neighbour getPlacementStatus] eq "NONE" || [$neighbour getPlacementStatus] eq "UNPLACED" } {
          continue
        }
        set box [$neighbour getBBox]
        incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if { $found } {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if { $count == 0 } {
      lappend still $inst
      continue
    }
    dict set placed_new $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
  # A loop of new cells alone, such as a new flop and its own logic, starts
  # at the centroid of the new cells placed so far, or else of its unit.
  if { [llength $still] == [llength $waiting] } {
    set inst [lindex $still 0]
    set others [dict values $placed_new]
    if { [llength $others] == 0 } {
      set unit [lindex [split [$inst getName] .] 0]
      foreach other [$block getInsts] {
        if { [string match "$unit.*" [$other getName]] && [$other isPlaced] } {
          lappend others [$other getLocation]
        }
      }
    }
    if { [llength $others] == 0 } {
      error "Functional ECO: new cell [$inst getName] connects to no placed cell"
    }
    set sum_x 0
    set sum_y 0
    foreach location $others {
      incr sum_x [lindex $location 0]
      incr sum_y [lindex $location 1]
    }
    dict set placed_new $inst [list [expr { $sum_x / [llength $others] }] [expr { $sum_y / [llength $others] }]]
    set still [lrange $still 1 end]
  }
  set waiting $still
}
dict for {inst location} $placed_new {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}


# ----------------------------------------------------------------------------
# Legalization with the released cells locked
# ----------------------------------------------------------------------------

set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $original_cells $name] && [$inst isPlaced] } {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}

# Thousands of cells started at the centroids of their nets pile up over
# the sequencer, and legalization alone left them too dense to route. The
# placer spreads the new cells from there into the free rows, at the
# flow's density and without changing the netlist, the locked cells held.
global_placement -incremental -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus [lindex [dict get $original_cells [$inst getName]] 2]
}
check_placement

set displacement 0
dict for {inst location} $placed_new {
  lassign [$inst getLocation] x y
  set displacement [expr { max($displacement, abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) }]
}
puts [format "Functional ECO: %d new cells legalized, %.1f um at most from their centroid" \
  [dict size $placed_new] [expr { double($displacement) / $dbu }]]
step "placed"

# ----------------------------------------------------------------------------
# Clock, scan enable and scan chain of the new flops
# ----------------------------------------------------------------------------

proc distance { inst other } {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  expr { abs($x - $other_x) + abs($y - $other_y) }
}

# Each new flop takes the nearest leaf net within 5 um that keeps eight
# sinks below the tree's most. Where none is left, a new leaf buffer of
# the nearest leaf's size goes beside the flop, on that leaf's input net,
# so that it stands at the same depth of the tree.
proc leaf_slew { net } {
  set worst 0.0
  foreach iterm [clock_sinks $net] {
    set worst [expr { max($worst, [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max]) }]
  }
  return $worst
}

set leaf_reach [expr { 5 * $dbu }]
set new_leaves 0
set clock_report {}
foreach change $changes {
  if { [lindex $change 0] ne "clock" } {
    continue
  }
  lassign $change - name source
  set inst [must_inst $name]
  lassign [dict get $clock_limits $source] root fanout_limit slew_limit
  set ranked {}
  foreach net [leaf_nets $root] {
    lappend ranked [list [distance $inst [[$net getFirstOutput] getInst]] $net]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set best {}
  foreach entry $ranked {
    lassign $entry length net
    if { $length > $leaf_reach } {
      break
    }
    if { [llength [clock_sinks $net]] < $fanout_limit - 8 } {
      set best $net
      break
    }
  }
  if { $best eq {} } {
    lassign [lindex $ranked 0] length nearest
    set driver [[$nearest getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_leaf_$new_leaves"]
    set best [odb::dbNet_create $block "eco_clock_leaf_${new_leaves}_net"]
    $best setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $best
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set is_new $buffer 1
    dict set placed_new $buffer [$inst getLocation]
    incr new_leaves
    set length 0
  }
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $best
  lappend clock_report [list $inst $best $fanout_limit $slew_limit $length]
}
puts "Functional ECO: $new_leaves new clock leaf buffers"

# Nets of the scan_en tree that reach scan flops, with their loads. A new
# flop takes a net that stays within the most loads of the tree before the
# change, because at SS the tree's slew lies close to the limit: the first
# ECO put up to 19 more loads on some nets and their SE pins reached
# 321.2 ps against 320.
set enable_nets {}
set enable_loads {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new $inst] } {
    set net [[$inst findITerm SE] getNet]
    if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
      dict set enable_nets $net [[$net getFirstOutput] getInst]
      dict set enable_loads $net [llength [$net getITerms]]
    }
  }
}
set enable_most [tcl::mathfunc::max {*}[dict values $enable_loads]]

# Clock port of each scan flop, through buffers and clock gates
proc clock_port { net } {
  global port_of
  if { [info exists port_of($net)] } {
    return $port_of($net)
  }
  set port {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set port [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if { $port eq {} && $driver ne "NULL" } {
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif { [$inst getFirstInput] ne "NULL" && [[$inst getFirstInput] getNet] ne "NULL" } {
      set port [clock_port [[$inst getFirstInput] getNet]]
    }
  }
  set port_of($net) $port
  return $port
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new $inst] } {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y [clock_port [[$inst findITerm CLK] getNet]]]
  }
}

# Each new scan flop goes between the nearest flop of its clock port and
# the flop after it, and takes SE from the nearest scan_en buffer. A chain
# that already holds the most flops of the scan targets takes no more, so
# the flops near a full chain go to the next nearest one of their clock.
set chain_of {}
set chain_length {}
for { set index 0 } { $index < [llength $chain_clocks] } { incr index } {
  set members [chain_members $index]
  dict set chain_length $index [llength $members]
  foreach member $members {
    dict set chain_of $member $index
  }
}
set chained {}
set enable_used {}
foreach inst $new_insts {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set best {}
  dict for {net driver} $enable_nets {
    if { [dict get $enable_loads $net] >= $enable_most } {
      continue
    }
    set length [distance $inst $driver]
    if { $best eq {} || $length < $best_length } {
      set best $net
      set best_length $length
    }
  }
  if { $best eq {} } {
    error "Functional ECO: no scan_en net below $enable_most loads for [$inst getName]"
  }
  dict incr enable_loads $best
  dict set enable_used $best 1
  [$inst findITerm SE] connect $best

  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach entry $scan_flops {
    lassign $entry other other_x other_y other_port
    if { $other_port eq $port } {
      lappend ranked [list [expr { abs($x - $other_x) + abs($y - $other_y) }] $other]
    }
  }
  set best {}
  foreach entry [lsort -integer -index 0 $ranked] {
    set other [lindex $entry 1]
    if { ![dict exists $chain_of $other] || [dict get $chain_length [dict get $chain_of $other]] >= $chain_most } {
      continue
    }
    set output [[$other findITerm QN] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set targets [scan_next $output]
    if { [llength $targets] == 1 && [lindex $targets 0 0] eq "flop" } {
      set best $other
      set next [lindex $targets 0 1]
      break
    }
  }
  if { $best eq {} } {
    error "Functional ECO: no chain of clock $port for [$inst getName]"
  }
  set link [$next getNet]
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  lassign [$inst getLocation] x y
  lappend scan_flops [list $inst $x $y $port]
  lappend chained [list [$inst getName] [$best getName] $port]
  set index [dict get $chain_of $best]
  dict set chain_of $inst $index
  dict incr chain_length $index
}

# The scan_en tree's slew at SS lies within a few ps of its limit, and the
# new loads, spread by the placer, lengthen the nets that they join. Each
# buffer that drives new loads takes the super-low threshold of its own
# size, whose footprint is the same, so that it stays in place.
set enable_faster 0
foreach net [dict keys $enable_used] {
  set driver [dict get $enable_nets $net]
  set master [[$driver getMaster] getName]
  if { [regsub {_75t_[RL]$} $master {_75t_SL} faster] && [get_lib_cells -quiet $faster] ne "" } {
    replace_cell [$driver getName] $faster
    incr enable_faster
  }
}
puts "Functional ECO: [dict size $enable_used] scan_en nets take new flops, $enable_faster of their buffers made SLVT"
step "clocks and chains"

# ----------------------------------------------------------------------------
# Repair of the new cones
# ----------------------------------------------------------------------------

# The copied cones come from synthesis, which leaves buffering and sizing to
# layout. They are repaired here with every released cell held, so that
# only new cells are sized and only their nets and the nets they load are
# buffered; the routed timing stage then repairs what remains.
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $original_cells [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
report_worst_slack -max
# Sizing and buffering only: with logic rebuilt or buffers taken out, the
# repair left an inverter of a split pair without its twin, and 6 registers
# of an ECO netlist differed from the patched netlist.
repair_design
repair_timing -setup -setup_margin 0 -sequence {size buffer} -skip_gate_cloning -skip_pin_swap \
  -skip_remap -skip_buffer_removal
foreach inst $held {
  $inst setDoNotTouch 0
}

# Repair may still shift a released cell; it goes back to its own place.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $original_cells $name] && [$inst isPlaced] } {
    set location [lindex [dict get $original_cells $name] 1]
    if { [$inst getLocation] ne $location } {
      $inst setLocation {*}$location
      incr restored
    }
  }
}
puts "Functional ECO: $restored released cells put back after repair"

set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $original_cells $name] && [$inst isPlaced] } {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}

detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus [lindex [dict get $original_cells [$inst getName]] 2]
}
check_placement
estimate_parasitics -placement
report_worst_slack -max
step "new cones repaired"

# Clock slew at the new flops against the worst of the tree before. The
# 2 ps allowance stays far inside the specification's 60 ps at TT, since
# these slews are estimated at SS.
set slew_allowance 2.0
estimate_parasitics -placement
foreach entry $clock_report {
  lassign $entry inst net fanout_limit slew_limit length
  set slew [leaf_slew $net]
  set fanout [llength [clock_sinks $net]]
  puts [format "Functional ECO: clock of %-44s on %-28s %2d sinks (tree most %d), %.1f um away, leaf slew %.1f ps (tree worst %.1f)" \
    [$inst getName] [$net getName] $fanout $fanout_limit [expr { double($length) / $dbu }] $slew $slew_limit]
  if { $slew > $slew_limit + $slew_allowance } {
    error "Functional ECO: clock slew [format %.1f $slew] ps at [$inst getName] over the tree's worst [format %.1f $slew_limit] ps"
  }
}

# ----------------------------------------------------------------------------
# Connection checks
# ----------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend open_pins [$iterm getName]
      continue
    }
    set driven [expr { [$net getFirstOutput] ne "NULL" }]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set driven 1
      }
    }
    if { !$driven } {
      lappend open_pins "[$iterm getName] (undriven net [$net getName])"
    }
  }
}
if { [llength $open_pins] > 0 } {
  puts "Functional ECO: unconnected input pins: [join [lrange $open_pins 0 19] {, }]"
  error "Functional ECO: [llength $open_pins] input pins unconnected or undriven"
}

# ----------------------------------------------------------------------------
# Routing of the changes
# ----------------------------------------------------------------------------

set touched {}
dict for {name pins} [net_pins] {
  if { ![dict exists $original_pins $name] || [dict get $original_pins $name] ne $pins } {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Functional ECO: [dict size $touched] nets to route"

global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_5_refresh_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. Every signal wire is then destroyed, the
# guides kept, and the route is run once more.
if { [catch { detailed_route {*}$route_args } message] } {
  if { ![string match *DRT-1231* $message] } {
    error $message
  }
  puts "Functional ECO: $message, routing every signal net again"
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
step "routed"

if { ![file exists $drc_report] } {
  error "Functional ECO: no router report $drc_report"
}
set violations [regexp -all -line {^\s*violation type} [read [set file [open $drc_report]]]]
close $file
if { $violations > 0 || [file size $drc_report] > 0 } {
  error "Functional ECO: router left $violations violations, see $drc_report"
}
set antennas [check_antennas]
if { $antennas > 0 } {
  error "Functional ECO: $antennas antenna violations after routing"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

foreach inst [$block getInsts] {
  if { [dict exists $original_cells [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "Functional ECO: supply pin [$iterm getName] of a new cell unconnected"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains after the change
# ----------------------------------------------------------------------------

# Each chain is traced from its scan input through flops, buffers and
# inverters, in the form of the placement log, for the scan shift check.
for { set index 0 } { $index < [llength $chain_clocks] } { incr index } {
  set members [chain_members $index]
  if { [llength $members] > $chain_most } {
    error "Functional ECO: chain $index holds [llength $members] flops, more than $chain_most"
  }
  puts [format "Scan chain %d: %-8s %6d flops, from %s to %s" $index [lindex $chain_clocks $index] \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# ----------------------------------------------------------------------------
# Report by query
# ----------------------------------------------------------------------------

set final_cells [cells]
set added   {}
set resized {}
set moved   {}
dict for {name state} $final_cells {
  if { [string match FILLER* [lindex $state 0]] || [string match DECAP* [lindex $state 0]] } {
    continue
  }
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
dict for {name state} $original_cells {
  if { ![dict exists $final_cells $name] && ![string match FILLER* [lindex $state 0]] &&
       ![string match DECAP* [lindex $state 0]] } {
    lappend removed $name
  }
}
if { [llength $moved] > 0 } {
  error "Functional ECO: [llength $moved] released cells moved, first [lindex $moved 0]"
}

puts [format "Functional ECO: %d cells added (%d registers), %d removed (%d registers), %d resized, %d moved, %d renamed, %d endpoints reconnected, %d nets routed" \
  [llength $added] [llength $added_registers] [llength $removed] [llength $removed_registers] \
  [llength $resized] [llength $moved] [llength $renamed] $endpoints [dict size $touched]]
foreach entry $chained {
  puts "Functional ECO: scan [lindex $entry 0] after [lindex $entry 1] on [lindex $entry 2]"
}
foreach entry $renamed {
  puts "Functional ECO: renamed $entry"
}
foreach name [lsort $added] {
  puts [format "Functional ECO added   %-50s %s" $name [lindex [dict get $final_cells $name] 0]]
}
foreach name [lsort $removed] {
  puts [format "Functional ECO removed %-50s %s" $name [lindex [dict get $original_cells $name] 0]]
}
foreach name [lsort [dict keys $touched]] {
  puts "Functional ECO routed  $name"
}

write_db $written
set physical [lsort -unique [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} ? [continue] : [[$inst getMaster] getName] }
}]]
write_verilog -remove_cells $physical [file rootname $written].v
step "written"
