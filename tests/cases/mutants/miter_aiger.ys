# ============================================================================
# miter_aiger.ys
# Miter with its first-cycle reset, as an AIGER model
# ============================================================================

read_rtlil miter.il
read_verilog miter_check.v
hierarchy -top miter_check
proc
flatten

# Single clock, so every flop can take the implicit clock
memory -nomap
memory_map
opt_clean
async2sync
dffunmap
formalff -clk2ff

# The first cycle is a reset, and both copies start with every flop at zero,
# as the sign-off's own mutant proofs do.
setundef -zero -init
opt -fast
techmap
opt -fast
abc -g AND
opt_clean
write_aiger -zinit -map miter.aim miter.aig
