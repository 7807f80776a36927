# ============================================================================
# func_1300.sdc
# Functional mode constraints, 1.3 GHz, 5.2 Gb/s per pin grade
# ============================================================================

# Core, read and write lane clocks (ps). The repair stream keeps the
# specification's 445 ps at this grade too, which leaves the die's fuse
# controller more than the grade's half period (384.5 ps).
set core_period 769
set fuse_budget 445

source [file join [file dirname [info script]] func_common.sdc]
