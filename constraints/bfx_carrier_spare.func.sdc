# ============================================================================
# bfx_carrier_spare.func.sdc : partition with spares, func mode
# ============================================================================

source [file join [file dirname [info script]] bfx_carrier.func.sdc]
source [file join [file dirname [info script]] bfx_carrier_spare.clock.tcl]
