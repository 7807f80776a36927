# ============================================================================
# func_1125.sdc
# Functional mode constraints, 1.125 GHz, 4.5 Gb/s per pin grade
# ============================================================================

# Core, read and write lane clocks (ps), and the repair stream's budget,
# half a period
set core_period 888
set fuse_budget 445

source [file join [file dirname [info script]] func_common.sdc]
