tb/models/macro_fault_pkg.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x28.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/metal_constant.sv
rtl/reset_domain.sv
rtl/countdown_timer.sv
rtl/sram_64x28.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/background_generator.sv
rtl/address_generator.sv
rtl/write_launcher.sv
rtl/write_lane.sv
rtl/read_capture.sv
rtl/receive_fifo.sv
rtl/read_checker.sv
rtl/fail_logger.sv
rtl/repair_allocator.sv
rtl/lane_window.sv
rtl/read_lane.sv
rtl/program_arbiter.sv
rtl/march_sequencer.sv
rtl/self_test.sv
rtl/fuse_streamer.sv
rtl/apb_bridge.sv
rtl/register_file.sv
rtl/runnel_mbist.sv
tb/runnel_tb_pkg.sv
tb/apb_master.sv
tb/hbm_channel_model.sv
tb/runnel_mbist_tb.sv
