# ============================================================================
# bfx_top_spare.finish.cfg.tcl : top with spares, clock tree to GDS
# ============================================================================

source flow/bfx_top_compact.finish.cfg.tcl

# ---------------------------------------------------------------- clock tree

# The spare flops in the channels and the north strip stand where the
# compact top has no registers. As sinks of their own they drew the
# register tree across the die, with wires of up to 120 um between its
# levels that read up to 88 ps at SS, and a limit on those wires added
# 100 ps of insertion. They join the nearest leaves of their clocks instead,
# and islands more than 15 um from a leaf's driver take a buffer of their
# own beside it.
set clock_spares_on_leaves 1
set clock_spare_reach      15.0
set clock_spare_driver     BUFx8_ASAP7_75t_L

# The builder placed the register tree's first two buffers 120 and 140 um
# from its root in one run, and that net read 95 ps at SS. No wire of the
# tree is longer than the trunk's repeater span.
set clock_buffer_distance  100.0

# Nets between the tree's levels still read up to 84 ps once routed, so
# their drivers are sized up until every pin reads at most 45 ps on the
# placement estimate. Routed nets read up to 1.33 times that estimate.
set clock_slew_aim         45.0

# A FIFO SRAM on a leaf of 53 registers took it to 67 ps behind the
# strongest buffer, so each SRAM takes a leaf of its own, as in the
# partition.
set clock_macro_own_leaf   1

# The routing stage's legalization moved a sized tree buffer 28 um from its
# loads, so the tree's buffers are held in place once it is built.
set clock_cells_held       1

# ---------------------------------------------------------------- test clock

# In release 2.0 the front end's registers took the test clock 11 ps after
# the mean of the core's, and the scan links into them from the registers
# beside them held only 2.9 ps in flat timing at SS. The front end is now
# balanced against those neighbours.
set clock_test_chain_reference 1
