# ============================================================================
# sequencer_miter.ys
# Release and mutant sequencers joined at their outputs
# ============================================================================

read_slang -j 1 --top march_sequencer -I release/rtl release/rtl/countdown_timer.sv release/rtl/address_generator.sv release/rtl/march_sequencer.sv
hierarchy -top march_sequencer
proc
flatten
opt_clean
rename march_sequencer release_sequencer
design -stash release_sequencer

read_slang -j 1 --top march_sequencer -I mutant/rtl mutant/rtl/countdown_timer.sv mutant/rtl/address_generator.sv mutant/rtl/march_sequencer.sv
hierarchy -top march_sequencer
proc
flatten
opt_clean
rename march_sequencer mutant_sequencer
design -stash mutant_sequencer

design -copy-from release_sequencer -as release_sequencer release_sequencer
design -copy-from mutant_sequencer -as mutant_sequencer mutant_sequencer
miter -equiv -flatten -make_outcmp release_sequencer mutant_sequencer miter
hierarchy -top miter
write_rtlil miter.il
