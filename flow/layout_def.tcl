# ============================================================================
# layout_def.tcl
# DEF of a saved layout database
# ============================================================================

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
