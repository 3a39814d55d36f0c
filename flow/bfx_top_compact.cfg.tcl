# ============================================================================
# bfx_top_compact.cfg.tcl : layout settings of the compact top
# ============================================================================

# Release 1.x's settings, with the outline, strips and bumps below.
source flow/bfx_top.cfg.tcl

# ---------------------------------------------------------------- floorplan

# The partition array is unchanged and stands 50 um from the west edge,
# which leaves rows beside the FIFO pins, and 24 um from the south edge. The
# east strip is then 25.4 um deep and the north strip 11.3 um.
set die_size            {375.0 230.0}
set partition_origin    {50.0 24.0}

# ---------------------------------------------------------------- power grid

# Seven bump columns at release 1.x's x = 25 + 50i lie 2.6 and 2.2 um from
# the partitions' supply middles. Five rows from y = 15 um keep a 15 um
# margin at both the south and north edges. Release 1.x's eighth column
# would stand on the east edge, so the east strip takes one wide band.
set bump_origin         {25.0 15.0}
set bump_counts         {7 5}
