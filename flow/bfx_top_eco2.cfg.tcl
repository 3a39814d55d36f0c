# ============================================================================
# bfx_top_eco2.cfg.tcl : settings of release 2.2, ECO 2 on release 2.1's top
# ============================================================================

# Release 2.2 is release 2.1's routed top with a metal-only change, so its
# floorplan, islands and clocks are release 2.1's.
source flow/bfx_top_spare.cfg.tcl
