# ============================================================================
# views_sdc.tcl
# Constraints of one mode, resolved on the routed block
# ============================================================================

set mode $::env(VIEWS_MODE)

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

write_sdc -no_timestamp $::env(VIEWS_DIR)/runnel_mbist_$mode.sdc
