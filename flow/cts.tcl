# ============================================================================
# cts.tcl
# Clock wire estimate and macro clock pins before the tree
# ============================================================================

# The platform prices clock wires at 51 ohm/um, but they run mostly on M5
# and above, so the tree is built with M5's values (19 ohm/um).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the clock here
# and hung on the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::macro_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Macro clocks: [llength $::macro_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Write lane sinks
# ----------------------------------------------------------------------------

# The tree builder reconnects the clock pins of its sinks and stops on a
# dont_touch one, so the lanes' launch flops and clock gates lose it until
# their spines are built.
set grown 0
foreach inst [$block getInsts] {
  if { [string match "*_grow_reserve_*" [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
# A mirrored cell grows from its origin westward, so it is moved back by
# the growth to keep its west edge, and grows into its slot to the east.
# The record then takes the new origins for the final stage's check.
set property [odb::dbStringProperty_find $block write_lane_cells]
set entries {}
foreach entry [split [$property getValue] "\n"] {
  lassign $entry name master x y orient
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] ne $master } {
    set kept [$inst isDoNotTouch]
    set west [[$inst getBBox] xMin]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + $west - [[$inst getBBox] xMin] }] $y
    $inst setPlacementStatus $status
    $inst setDoNotTouch $kept
    incr grown
  }
  lappend entries [list $name $master {*}[$inst getLocation] [$inst getOrient]]
}
$property setValue [join $entries "\n"]
global_connect
puts "Write lanes: $grown cells at their lane sizes"

set lane_sinks 0
foreach entry [split [[odb::dbStringProperty_find $block write_lane_cells] getValue] "\n"] {
  set inst [$block findInst [lindex $entry 0]]
  if { [[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 0
    incr lane_sinks
  }
}
puts "Write lanes: $lane_sinks launch flops and clock gates free for the tree"
