# ============================================================================
# views.tcl
# DEF and netlist of the placed block
# ============================================================================

# The DEF serves the picture and the early sign-off run, the netlist the
# equivalence check, without the taps, which have no function.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
