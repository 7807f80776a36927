# ============================================================================
# views_sdc.tcl
# Constraints of one mode, resolved on the routed block
# ============================================================================

set mode $::env(VIEWS_MODE)
set file $::env(VIEWS_STEM)_$mode.sdc

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets name the register whose clock arrival lies nearest the
# mean of the built tree, so the written file needs no procedure to read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $file.new

# ----------------------------------------------------------------------------
# Title lines for the reader
# ----------------------------------------------------------------------------

set text [open $file.new]
set body [read $text]
close $text
file delete $file.new

set text [open $file w]
puts $text "# [file tail $::env(VIEWS_STEM)], $mode mode, resolved on the routed block (ps, fF)"
puts $text "# Read with [file tail $::env(VIEWS_STEM)].v and the kit's Liberty. Port budgets count from the"
puts $text "# clock arrival at each -reference_pin, the register nearest the mean arrival"
puts $text "# of the built tree at SS."
puts -nonewline $text $body
close $text
