# ============================================================================
# runnel_mbist.toml
# Sign-off configuration of the 1.125 GHz grade
# ============================================================================

include = [
  "signoff/runnel_mbist.limits.toml",
  "signoff/feed_points.toml",
  "signoff/runnel_mbist.common.toml",
]

# The committed design description with the clocks of this grade, so that
# the testbench runs at 0.888 ns (make design-1125).
design  = "build/grade_1125/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1125.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The layout of the 1.3 GHz grade, which serves this grade too, or in
# continuous integration the placed one, whose outline the die area goal
# needs (-D layout=...).
[vars]
layout = "build/flow/results/asap7/runnel_mbist/base/6_final.def"

[files]
synth = "build/flow/results/asap7/runnel_mbist/base/1_2_yosys.v"
def   = "$layout"
gds   = "build/flow/results/asap7/runnel_mbist/base/6_final.gds"

# ----------------------------------------------------------------------------
# Goals of this grade beyond the locked ones
# ----------------------------------------------------------------------------

# Sweeps of the interface's throughput section, each at least one access
# per cycle, as release 1.1 met them
[[goal]]
figure = "bench_pc_gbps_four_sids"
min    = 162.0

[[goal]]
figure = "bench_pc_gbps_down"
min    = 162.0

[[goal]]
figure = "bench_pc_gbps_read_write"
min    = 162.0

[[goal]]
figure = "bench_pc_gbps_sid_fastest"
min    = 162.0

[[goal]]
figure = "bench_pc_gbps_refi34"
min    = 162.0

[[goal]]
figure = "bench_pc_gbps_refi48"
min    = 162.0
