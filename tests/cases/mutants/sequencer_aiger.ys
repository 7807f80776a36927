# ============================================================================
# sequencer_aiger.ys
# Miter with its first-cycle reset, as an AIGER model
# ============================================================================

read_rtlil miter.il
read_verilog sequencer_check.v
hierarchy -top sequencer_check
proc
flatten

# Single clock, so every flop can take the implicit clock
memory -nomap
memory_map
opt_clean
async2sync
dffunmap
formalff -clk2ff

# The first cycle is a reset, which sets every flop of the sequencer, so a
# zero start state stands for any start state that both copies share.
setundef -zero -init
opt -fast
techmap
opt -fast
abc -g AND
opt_clean
write_aiger -zinit -map miter.aim miter.aig
