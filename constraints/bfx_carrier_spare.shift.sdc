# ============================================================================
# bfx_carrier_spare.shift.sdc : partition with spares, shift mode
# ============================================================================

source [file join [file dirname [info script]] bfx_carrier.shift.sdc]
source [file join [file dirname [info script]] bfx_carrier_spare.clock.tcl]
