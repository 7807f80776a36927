# ============================================================================
# log_region.ys
# Lane 0 log region of one block, macro arrays cut out
# ============================================================================

# Run after a read of one block with its hierarchy kept
hierarchy -top runnel_mbist
proc
flatten
opt_clean

# Each array read is an input that both copies share, and each address,
# write enable and write data is an output that must match, so the arrays of
# both copies hold the same words.
expose -input w:u_rlane0.*.u_ram.stored
expose w:u_rlane0.*.u_ram.write w:u_rlane0.*.u_ram.addr_in w:u_rlane0.*.u_ram.wd_in
opt_clean
memory_collect
opt_clean

# Fail logger, register window and allocator of lane 0, self-test and
# register file. Every other unit drives the region's inputs.
select -set region c:$flatten\u_rlane0.\u_logger.* c:u_rlane0.u_logger.* c:$flatten\u_rlane0.\u_window.* c:$flatten\u_rlane0.\u_alloc.* c:u_rlane0.u_alloc.* c:$flatten\u_selftest.* c:$flatten\u_regs.*
submod -name log_region @region
delete runnel_mbist
