# ============================================================================
# bfx_top_compact.mbist.sdc : compact top constraints, memory BIST mode
# ============================================================================

source [file join [file dirname [info script]] bfx_top.mbist.sdc]
source [file join [file dirname [info script]] bfx_top_compact.clock.tcl]
