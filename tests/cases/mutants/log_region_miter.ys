# ============================================================================
# log_region_miter.ys
# Release and mutant log regions joined at their outputs
# ============================================================================

read_slang -j 1 --keep-hierarchy --top runnel_mbist -F release/block.f cases/macro_models.sv
script cases/log_region.ys
rename log_region release_region
design -stash release_region

read_slang -j 1 --keep-hierarchy --top runnel_mbist -F mutant/block.f cases/macro_models.sv
script cases/log_region.ys
rename log_region mutant_region
design -stash mutant_region

design -copy-from release_region -as release_region release_region
design -copy-from mutant_region -as mutant_region mutant_region
miter -equiv -flatten -make_outcmp release_region mutant_region miter
hierarchy -top miter
write_rtlil miter.il
