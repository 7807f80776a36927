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
