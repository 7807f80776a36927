# ============================================================================
# runnel_mbist_pause.toml
# Sign-off configuration of release 2.2 at 1.125 GHz
# ============================================================================

include = [
  "signoff/runnel_mbist.limits.toml",
  "signoff/feed_points.toml",
  "signoff/runnel_mbist.common.toml",
  "signoff/runnel_mbist_pause.common.toml",
]

# The patched design description with this grade's clock periods, so that
# the testbench runs at 0.888 ns (make eco-rtl).
design  = "build/eco/grade_1125/design.json"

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

# The changed layout of the 1.3 GHz grade, which serves this grade too, or
# in continuous integration the placed one (-D layout=...).
[vars]
layout = "build/flow/results/asap7/runnel_mbist/pause/6_final.def"

[files]
synth = "build/eco/synth/runnel_mbist.v"
def   = "$layout"
gds   = "build/flow/results/asap7/runnel_mbist/pause/6_final.gds"

# ----------------------------------------------------------------------------
# Goals of this grade beyond the locked ones
# ----------------------------------------------------------------------------

# Sweeps of the interface's throughput section, each at least one access
# per cycle, as release 2.1 met them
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
