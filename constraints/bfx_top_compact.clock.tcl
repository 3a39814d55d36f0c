# ============================================================================
# bfx_top_compact.clock.tcl : clock-path slew limit of the compact top
# ============================================================================

# Sign-off holds the register clock pins to 60 ps at the typical corner. On
# release 1.1's tree a clock pin's slew at the slow corner is 1.10 to 1.51
# times its typical slew, the lowest ratio at the partitions' clock pins,
# which long wires drive. 60 ps times 1.10 keeps every pin within the
# typical limit, and the tree is built to this at the slow corner.
set_max_transition -clock_path 66 [all_clocks]
