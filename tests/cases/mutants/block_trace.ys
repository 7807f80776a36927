# ============================================================================
# block_trace.ys
# Joined blocks simulated under the trace driver
# ============================================================================

# Run after block_pair.ys and a read of block_trace.sv with its MUTANT set
hierarchy -top block_trace
proc
flatten
opt_clean
chformal -lower

# The simulation stops at the first output that differs
sim -clock clk -zinit -n 6000 -assert
