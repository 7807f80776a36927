# ============================================================================
# scan_stitch.tcl
# Scan chains by location, and the scan_en buffer tree
# ============================================================================

global clock_of strip load_of

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# A clock pin's net is followed back through clock gates and single-input
# cells to the clock port that drives it.
proc clock_of { net } {
  global clock_of
  if { [info exists clock_of($net)] } {
    return $clock_of($net)
  }
  set source {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set source [$bterm getName]
    }
  }
  if { $source eq {} } {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      set inst   [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend inputs $iterm
        }
      }
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set source [clock_of [[$inst findITerm CLK] getNet]]
      } elseif { [llength $inputs] == 1 } {
        set source [clock_of [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_of($net) $source
  return $source
}

set flops {}
array set domain {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_of [[$inst findITerm CLK] getNet]]
  lappend domain($clock) $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Cells are taken in strips of 6 um from south to north, east to west in
# one strip and back in the next, so that each link is short.
set strip [expr { round(6.0 * $dbu) }]

proc snake { insts } {
  global strip
  set keyed {}
  foreach inst $insts {
    set box  [$inst getBBox]
    set x    [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set row  [expr { (([$box yMin] + [$box yMax]) / 2) / $strip }]
    set key  [expr { $row % 2 == 0 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $entry 2
  }]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# One clock to a chain, as SCAN_CHAIN_CLOCKS lists them; a clock with
# several chains is cut into bands of equal count from south to north.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
foreach clock [array names domain] {
  if { [lsearch -exact $chain_clocks $clock] < 0 } {
    error "scan_stitch: [llength $domain($clock)] scan flops on clock '$clock', which has no chain"
  }
}

array set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indexes [lsearch -all -exact $chain_clocks $clock]
  set count   [llength $indexes]
  if { ![info exists domain($clock)] } {
    error "scan_stitch: no scan flop on clock $clock"
  }
  set by_height [lmap entry [lsort -integer -index 0 [lmap inst $domain($clock) {
    set box [$inst getBBox]
    list [expr { [$box yMin] }] $inst
  }]] { lindex $entry 1 }]
  set total [llength $by_height]
  set part  0
  foreach index $indexes {
    set first [expr { $part * $total / $count }]
    set last  [expr { ($part + 1) * $total / $count - 1 }]
    set chains($index) [snake [lrange $by_height $first $last]]
    incr part
  }
}

# A write lane flop hands the chain on through the scan buffer that stands
# beside it, so that the chain neither loads its output nor gets a repair
# buffer on it.
proc output_net { inst } {
  set block [$inst getBlock]
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  foreach iterm [$net getITerms] {
    if { [string match *_scan_buffer [[$iterm getInst] getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

for { set index 0 } { $index < [llength $chain_clocks] } { incr index } {
  set members $chains($index)

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The RTL ties each scan output low; its tie cell goes with its net.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if { $tied ne "NULL" && [$tied getBTermCount] == 0 } {
    set iterms [$tied getITerms]
    set tie    [[lindex $iterms 0] getInst]
    if { [llength $iterms] == 1 && [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
    if { [$tied getITermCount] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net

  puts [format "Scan chain %d: %-8s %6d flops, from %s to %s" $index [lindex $chain_clocks $index] \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# ----------------------------------------------------------------------------
# scan_en buffer tree
# ----------------------------------------------------------------------------

# Every SE pin of the scan flops and clock gates hangs on scan_en, behind
# the port's buffer. The buffers that placement gave the net are taken
# out, groups of neighbouring pins get a buffer each, and the buffers are
# grouped again until the net drives a few.
proc buffer { inst } {
  return [regexp {^(BUF|HB|INV)[0-9x]} [[$inst getMaster] getName]]
}

set root [[$block findBTerm scan_en] getNet]
set first [lindex [lmap iterm [$root getITerms] { $iterm getInst }] 0]
if { [$root getITermCount] == 1 && [buffer $first] } {
  set root [[$first getFirstOutput] getNet]
}

set loads {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] } {
    lappend loads [$inst findITerm SE]
  }
}

set old_tree {}
set nets [list $root]
while { [llength $nets] > 0 } {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [buffer $inst] } {
      lappend old_tree $inst
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}
set removed 0
foreach inst [lreverse $old_tree] {
  set net [[$inst getFirstOutput] getNet]
  if { [$net getITermCount] == 1 && [$net getBTermCount] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
set scan_enable $root

set fanout  24
set buffer  [$db findMaster BUFx4f_ASAP7_75t_R]
set level   0
set created 0
while { [llength $loads] > $fanout } {
  incr level
  array unset load_of
  foreach iterm $loads {
    set load_of([$iterm getInst]) $iterm
  }
  set ordered [lmap inst [snake [array names load_of]] { set load_of($inst) }]
  set next {}
  for { set first 0 } { $first < [llength $ordered] } { incr first $fanout } {
    set group [lrange $ordered $first [expr { $first + $fanout - 1 }]]
    set name  "scan_en_buffer_${level}_[expr { $first / $fanout }]"
    set inst  [odb::dbInst_create $block $buffer $name]
    set net   [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $scan_enable
    $inst setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $inst setPlacementStatus PLACED
    lappend next [$inst findITerm A]
    incr created
  }
  set loads $next
}
global_connect
puts "Scan enable: $removed placement buffers taken out, $created buffers in $level levels"

# ----------------------------------------------------------------------------
# Write lane cells
# ----------------------------------------------------------------------------

# The lane cells that stand fixed at their pins keep their size through
# placement and its repair. The flops and clock gates are sinks of the tree
# to come, so the tree stage lifts their dont_touch and sets it again.
# The nets from a flop to its port take no buffer either, because repair
# would pad the windows' hold side with one.
set lane_cells [odb::dbStringProperty_find $block write_lane_cells]
if { $lane_cells eq "NULL" } {
  error "scan_stitch: no record of the write lane cells in the database"
}
set lane_nets 0
foreach entry [split [$lane_cells getValue] "\n"] {
  set inst [$block findInst [lindex $entry 0]]
  $inst setDoNotTouch 1
  if { [regexp {^(SDFH|INV)x} [[$inst getMaster] getName]] } {
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
    incr lane_nets
  }
}
puts "Write lanes: [llength [split [$lane_cells getValue] "\n"]] cells and $lane_nets nets to their ports dont_touch"
