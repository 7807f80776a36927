# ============================================================================
# runnel_mbist.toml
# Sign-off configuration of release 1.0
# ============================================================================

include = [
  "signoff/runnel_mbist.limits.toml",
  "signoff/feed_points.toml",
  "signoff/runnel_mbist.common.toml",
]
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The routed layout, or in continuous integration the placed one, whose
# outline the die area goal needs (-D layout=...).
[vars]
layout = "build/flow/results/asap7/runnel_mbist/base/6_final.def"

[files]
synth = "build/flow/results/asap7/runnel_mbist/base/1_2_yosys.v"
def   = "$layout"
gds   = "build/flow/results/asap7/runnel_mbist/base/6_final.gds"

