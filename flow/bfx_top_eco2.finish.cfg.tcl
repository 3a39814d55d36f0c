# ============================================================================
# bfx_top_eco2.finish.cfg.tcl : release 2.2 settings from the clock tree on
# ============================================================================

# The clock tree and routing are release 2.1's.
source flow/bfx_top_spare.finish.cfg.tcl
