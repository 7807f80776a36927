# ============================================================================
# runnel_mbist_pause.common.toml
# Frozen table and change goals of release 2.2 at both grades
# ============================================================================

# ----------------------------------------------------------------------------
# Against release 2.1's routed layout
# ----------------------------------------------------------------------------

# Release 2.2 changes metal only: the cells, their places, the pins, the
# outline and the clock tree stay release 2.1's, and the layers listed are
# those whose shapes the change leaves as they were (make eco-layers).
[frozen]
start  = "build/flow/results/asap7/runnel_mbist/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only change of the march sequencer on spare cells: six spares are rewired and fourteen nets routed again"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The first run of the change routed 14 nets again; the bound adds
# a tenth.
[[goal]]
figure = "nets_rerouted"
max    = 15
