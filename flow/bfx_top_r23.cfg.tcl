# ============================================================================
# bfx_top_r23.cfg.tcl : release 2.3 top, release 2.1's settings
# ============================================================================

# The top's logic changes in the ingress and the register queue only, so
# the outline, strips, bumps, grid and spare islands are release 2.1's.
source flow/bfx_top_spare.cfg.tcl
