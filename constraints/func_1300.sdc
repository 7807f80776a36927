# ============================================================================
# func_1300.sdc
# Functional mode constraints, 1.3 GHz, 5.2 Gb/s per pin grade
# ============================================================================

# Core, read and write lane clocks (ps), and the repair stream's budget,
# half a period
set core_period 769
set fuse_budget 384

source [file join [file dirname [info script]] func_common.sdc]
