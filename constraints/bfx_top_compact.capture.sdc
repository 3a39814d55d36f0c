# ============================================================================
# bfx_top_compact.capture.sdc : compact top constraints, scan capture
# ============================================================================

source [file join [file dirname [info script]] bfx_top.capture.sdc]
source [file join [file dirname [info script]] bfx_top_compact.clock.tcl]
