# ============================================================================
# runnel_mbist_refresh.toml
# Sign-off configuration of release 1.1, the refresh ECO
# ============================================================================

include = [
  "signoff/runnel_mbist.limits.toml",
  "signoff/feed_points.toml",
  "signoff/runnel_mbist.common.toml",
  "signoff/runnel_mbist_refresh.frozen.toml",
]
name    = "runnel_mbist-refresh"
design  = "build/eco/design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The patched RTL and testbench, their synthesis and the layout of the ECO
# on release 1.0's routed database (make eco-gds). The frozen table is
# written from the ECO's log by make eco-frozen.
[vars]
layout = "build/flow/results/asap7/runnel_mbist/refresh/6_final.def"

[files]
synth = "build/eco/synth/runnel_mbist.v"
def   = "$layout"
gds   = "build/flow/results/asap7/runnel_mbist/refresh/6_final.gds"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Size of the change, from the counts of the first layout run of the ECO,
# which stopped at routing (3,354 new cells, 2,348 removed, 5,646 nets to
# route), plus a tenth. The nets bound adds one net for each removed cell,
# because the frozen check counts the nets of removed cells as rerouted.
[[goal]]
figure = "cells_added"
max    = 3700

[[goal]]
figure = "cells_removed"
max    = 2600

[[goal]]
figure = "nets_rerouted"
max    = 8800

# Sweeps of the interface's throughput section, each at least one access
# per cycle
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
