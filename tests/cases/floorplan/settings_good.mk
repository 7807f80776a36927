# ============================================================================
# settings_good.mk
# Flow settings that meet the routing target
# ============================================================================

export DESIGN_NAME        = runnel_mbist
export PLATFORM           = asap7
export MAX_ROUTING_LAYER ?= M7
