# ============================================================================
# revision_keep.tcl
# Revision tie cell pairs kept from the first database
# ============================================================================

# Each bit of a metal-programmable constant is a tie-high and a tie-low cell,
# of which only one drives the bit's net. The floorplan's tie repair would
# give every load a tie cell of its own and drop the pair, and the cell
# without a load would go too, so both cells and the bit's net carry
# dont_touch from the first database on.
set block [ord::get_db_block]

set pairs 0
foreach constant $::env(REVISION_CONSTANTS) {
  set bits {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp "^[string map {. \.} $constant]\\.g_bit\\\[(\[0-9\]+)\\\]\\.u_(high|low)$" $name -> bit side] } {
      dict set bits $bit $side $inst
    }
  }
  if { [dict size $bits] == 0 } {
    error "revision_keep: no tie cell pair under $constant"
  }
  dict for {bit cells} $bits {
    if { ![dict exists $cells high] || ![dict exists $cells low] } {
      error "revision_keep: bit $bit of $constant lacks a cell of its pair"
    }
    foreach {side master} {high TIEHI low TIELO} {
      set inst [dict get $cells $side]
      if { ![string match ${master}* [[$inst getMaster] getName]] } {
        error "revision_keep: [$inst getName] is a [[$inst getMaster] getName], not a $master cell"
      }
      $inst setDoNotTouch 1
      set net [[$inst getFirstOutput] getNet]
      if { $net ne "NULL" } {
        $net setDoNotTouch 1
      }
    }
    incr pairs
  }
}
puts "Revision cells: $pairs tie cell pairs kept"
