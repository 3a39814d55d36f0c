# ============================================================================
# bfx_carrier_spare.flow.sdc : partition with spares, placement and repair
# ============================================================================

source [file join [file dirname [info script]] bfx_carrier.flow.sdc]
source [file join [file dirname [info script]] bfx_carrier_spare.clock.tcl]
