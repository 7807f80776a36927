# ============================================================================
# views_abstract.tcl
# Abstract LEF and netlist of the routed block
# ============================================================================

read_db $::env(VIEWS_ODB)

# Every routing layer over the die is blocked, so the die's router reaches
# the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/runnel_mbist.lef

# Fill, decap and tap cells have no function.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(VIEWS_DIR)/runnel_mbist.v
