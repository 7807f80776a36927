{
  "top": "runnel_mbist",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/metal_constant.sv",
    "rtl/reset_domain.sv",
    "rtl/countdown_timer.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/background_generator.sv",
    "rtl/address_generator.sv",
    "rtl/write_launcher.sv",
    "rtl/write_lane.sv",
    "rtl/read_capture.sv",
    "rtl/receive_fifo.sv",
    "rtl/read_checker.sv",
    "rtl/fail_logger.sv",
    "rtl/repair_allocator.sv",
    "rtl/lane_window.sv",
    "rtl/read_lane.sv",
    "rtl/program_arbiter.sv",
    "rtl/march_sequencer.sv",
    "rtl/self_test.sv",
    "rtl/fuse_streamer.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/runnel_mbist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "rclk0",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "rclk1",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "runnel_mbist_tb",
    "files": [
      "tb/runnel_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/hbm_channel_model.sv",
      "tb/runnel_mbist_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/100fs",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min",
      "+test=log_overflow",
      "+test=selftest_reset",
      "+test=fuse_reset",
      "+test=lost_read",
      "+test=row_fast",
      "+test=tsv_pin",
      "+test=apb",
      "+test=selftest_fail",
      "+test=sweeps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_1300.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pc_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
