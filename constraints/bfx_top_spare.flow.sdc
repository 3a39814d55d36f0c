# ============================================================================
# bfx_top_spare.flow.sdc : top with spares, placement and repair
# ============================================================================

source [file join [file dirname [info script]] bfx_top_compact.flow.sdc]
