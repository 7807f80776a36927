# ============================================================================
# block_trace.ys
# Release and mutant blocks simulated under one trace
# ============================================================================

read_slang -j 1 --top runnel_mbist -I release/rtl cases/macro_models.sv release/rtl/clock_gate.sv release/rtl/sync_2ff.sv release/rtl/reset_domain.sv release/rtl/countdown_timer.sv release/rtl/sram_64x28.sv release/rtl/sram_256x64.sv release/rtl/sram_256x32.sv release/rtl/background_generator.sv release/rtl/address_generator.sv release/rtl/write_launcher.sv release/rtl/write_lane.sv release/rtl/read_capture.sv release/rtl/receive_fifo.sv release/rtl/read_checker.sv release/rtl/fail_logger.sv release/rtl/repair_allocator.sv release/rtl/lane_window.sv release/rtl/read_lane.sv release/rtl/program_arbiter.sv release/rtl/march_sequencer.sv release/rtl/self_test.sv release/rtl/fuse_streamer.sv release/rtl/apb_bridge.sv release/rtl/register_file.sv release/rtl/runnel_mbist.sv
hierarchy -top runnel_mbist
proc
flatten
opt_clean
rename runnel_mbist release_block
design -stash release_block

read_slang -j 1 --top runnel_mbist -I mutant/rtl cases/macro_models.sv mutant/rtl/clock_gate.sv mutant/rtl/sync_2ff.sv mutant/rtl/reset_domain.sv mutant/rtl/countdown_timer.sv mutant/rtl/sram_64x28.sv mutant/rtl/sram_256x64.sv mutant/rtl/sram_256x32.sv mutant/rtl/background_generator.sv mutant/rtl/address_generator.sv mutant/rtl/write_launcher.sv mutant/rtl/write_lane.sv mutant/rtl/read_capture.sv mutant/rtl/receive_fifo.sv mutant/rtl/read_checker.sv mutant/rtl/fail_logger.sv mutant/rtl/repair_allocator.sv mutant/rtl/lane_window.sv mutant/rtl/read_lane.sv mutant/rtl/program_arbiter.sv mutant/rtl/march_sequencer.sv mutant/rtl/self_test.sv mutant/rtl/fuse_streamer.sv mutant/rtl/apb_bridge.sv mutant/rtl/register_file.sv mutant/rtl/runnel_mbist.sv
hierarchy -top runnel_mbist
proc
flatten
opt_clean
rename runnel_mbist mutant_block
design -stash mutant_block

# Port lists first, then the blocks in their place
read_slang -j 1 --empty-blackboxes --top mutant_30_trace cases/block_ports.sv cases/mutant_30_trace.sv
delete release_block mutant_block
design -copy-from release_block -as release_block release_block
design -copy-from mutant_block -as mutant_block mutant_block
hierarchy -top mutant_30_trace
proc
flatten
opt_clean
chformal -lower

# Only the ports and the trace driver go into the waveform
rename -hide w:u_release.* w:u_mutant.*
sim -clock clk -zinit -n 4500 -vcd trace.vcd
