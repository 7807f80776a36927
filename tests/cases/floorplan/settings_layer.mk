# ============================================================================
# settings_layer.mk
# Flow settings that route above M7
# ============================================================================

export DESIGN_NAME        = runnel_mbist
export PLATFORM           = asap7
export MAX_ROUTING_LAYER  = M7
export MAX_ROUTING_LAYER  = M9
