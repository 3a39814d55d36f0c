# ============================================================================
# bfx_top_spare.finish.cfg.tcl : top with spares, clock tree to GDS
# ============================================================================

source flow/bfx_top_compact.finish.cfg.tcl

# ---------------------------------------------------------------- test clock

# In release 2.0 the front end's registers took the test clock 11 ps after
# the mean of the core's, and the scan links into them from the registers
# beside them held only 2.9 ps in flat timing at SS. The front end is now
# balanced against those neighbours.
set clock_test_chain_reference 1
