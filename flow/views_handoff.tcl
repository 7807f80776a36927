# ============================================================================
# views_handoff.tcl
# Liberty timing model of one corner and mode
# ============================================================================

set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name [file tail $::env(VIEWS_STEM)]_${corner}_$mode -cell_name runnel_mbist \
  $::env(VIEWS_STEM)_${corner}_$mode.lib
