# ============================================================================
# block_pair.ys
# Release and mutant blocks joined at their outputs
# ============================================================================

read_slang -j 1 --top runnel_mbist -F release/block.f cases/macro_models.sv
hierarchy -top runnel_mbist
proc
flatten
opt_clean
rename runnel_mbist release_block
design -stash release_block

read_slang -j 1 --top runnel_mbist -F mutant/block.f cases/macro_models.sv
hierarchy -top runnel_mbist
proc
flatten
opt_clean
rename runnel_mbist mutant_block
design -stash mutant_block

design -copy-from release_block -as release_block release_block
design -copy-from mutant_block -as mutant_block mutant_block
miter -equiv -flatten -make_outputs -make_outcmp release_block mutant_block block_miter
hierarchy -top block_miter
