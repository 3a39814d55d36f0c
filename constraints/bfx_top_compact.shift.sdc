# ============================================================================
# bfx_top_compact.shift.sdc : compact top constraints, scan shift mode
# ============================================================================

source [file join [file dirname [info script]] bfx_top.shift.sdc]
source [file join [file dirname [info script]] bfx_top_compact.clock.tcl]
