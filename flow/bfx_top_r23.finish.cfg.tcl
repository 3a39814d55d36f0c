# ============================================================================
# bfx_top_r23.finish.cfg.tcl : release 2.3 top, clock tree to GDS
# ============================================================================

source flow/bfx_top_spare.finish.cfg.tcl
