# ============================================================================
# views_spef.tcl
# Parasitics of the routed block at one corner
# ============================================================================

read_db $::env(VIEWS_ODB)

# The technology LEF gives the vias no resistance, so the platform's RC
# settings come first, as for the clock report.
source $::env(VIEWS_RC)

extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_STEM)_$::env(VIEWS_CORNER).spef
