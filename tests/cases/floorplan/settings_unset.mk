# ============================================================================
# settings_unset.mk
# Flow settings that leave the top routing layer to the platform
# ============================================================================

export DESIGN_NAME        = runnel_mbist
export PLATFORM           = asap7
