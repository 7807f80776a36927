# ============================================================================
# runnel_mbist_1300.toml
# Sign-off configuration of the 1.3 GHz grade
# ============================================================================

include = [
  "signoff/runnel_mbist_1300.limits.toml",
  "signoff/feed_points.toml",
  "signoff/runnel_mbist.common.toml",
]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1300.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
