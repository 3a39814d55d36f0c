# ============================================================================
# bfx_top_compact.func.sdc : compact top constraints, functional mode
# ============================================================================

source [file join [file dirname [info script]] bfx_top.func.sdc]
source [file join [file dirname [info script]] bfx_top_compact.clock.tcl]
