# ============================================================================
# bfx_top_compact.finish.cfg.tcl : compact top settings, clock tree to GDS
# ============================================================================

source flow/bfx_top.finish.cfg.tcl

# ---------------------------------------------------------------- clock tree

# The south strip is 23 um deep inside the core, so the trunk runs along its
# middle.
set clock_trunk_height  12.0

# The constraints limit clock-path slew to 66 ps at the slow corner. The
# branches to the partitions and the way down to the register front end's
# test multiplexer run up to 160 um from the cross, so they are repeated
# every 50 um or less, as the trunk is every 100 um.
set clock_branch_span   50.0
