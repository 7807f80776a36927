# ============================================================================
# runnel_mbist_pause_1300.toml
# Sign-off configuration of release 2.2 at 1.3 GHz
# ============================================================================

include = [
  "signoff/runnel_mbist_1300.limits.toml",
  "signoff/feed_points.toml",
  "signoff/runnel_mbist.common.toml",
  "signoff/runnel_mbist_pause.common.toml",
]
design  = "build/eco/design.json"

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

# The patched RTL and testbench (make eco-rtl), their synthesis (make
# eco-synth) and the changed layout (make eco-gds), or in continuous
# integration the placed layout of release 2.1, whose outline the die area
# goal needs (-D layout=...).
[vars]
layout = "build/flow/results/asap7/runnel_mbist/pause/6_final.def"

[files]
synth = "build/eco/synth/runnel_mbist.v"
def   = "$layout"
gds   = "build/flow/results/asap7/runnel_mbist/pause/6_final.gds"
