# ============================================================================
# bfx_carrier_spare.finish.cfg.tcl : partition with spares, clock tree to GDS
# ============================================================================

source flow/bfx_carrier.finish.cfg.tcl

# ---------------------------------------------------------------- hold

# The partition's own hold paths read 4 to 5 ps worse in flat timing, on
# the top's clock tree, than at the partition's own level: at a margin of
# 20 ps the partition's worst hold at FF was +16.6 ps alone and +12.0 ps
# flat, under release 1.1's +12.8 ps. The repair aims 4 ps higher, so that
# the flat figure keeps that margin.
set hold_margin 24

# ---------------------------------------------------------------- clock tree

# With the islands in the rows, both phasor SRAMs took one BUFx4 leaf and
# read 195 ps of clock slew, and on other leaves an SRAM took a weight
# SRAM's leaf of 36 registers to 80 ps. Each SRAM now has a leaf of its own,
# driven by the strongest clock buffer.
set clock_macro_own_leaf 1
set clock_macro_driver   BUFx12f_ASAP7_75t_L
