# ============================================================================
# bfx_carrier_spare.clock.tcl : clock-path slew limit of the partition
# ============================================================================

# The compact top's limit at the slow corner, which its tree is built to.
set_max_transition -clock_path 66 [all_clocks]
