# ============================================================================
# views_handoff.tcl
# Liberty timing model and parasitics of one corner
# ============================================================================

set corner $::env(VIEWS_CORNER)
set stem   $::env(VIEWS_DIR)/runnel_mbist_$corner

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $stem.spef
read_spef $stem.spef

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

write_timing_model -library_name runnel_mbist_$corner -cell_name runnel_mbist $stem.lib
