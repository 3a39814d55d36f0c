# ============================================================================
# bfx_carrier_spare.mbist.sdc : partition with spares, mbist mode
# ============================================================================

source [file join [file dirname [info script]] bfx_carrier.mbist.sdc]
source [file join [file dirname [info script]] bfx_carrier_spare.clock.tcl]
