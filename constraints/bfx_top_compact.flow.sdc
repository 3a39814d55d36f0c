# ============================================================================
# bfx_top_compact.flow.sdc : compact top constraints for placement and repair
# ============================================================================

source [file join [file dirname [info script]] bfx_top.flow.sdc]
source [file join [file dirname [info script]] bfx_top_compact.clock.tcl]
