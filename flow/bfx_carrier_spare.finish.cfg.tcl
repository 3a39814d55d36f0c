# ============================================================================
# bfx_carrier_spare.finish.cfg.tcl : partition with spares, clock tree to GDS
# ============================================================================

source flow/bfx_carrier.finish.cfg.tcl

# ---------------------------------------------------------------- clock tree

# With the islands in the rows, both phasor SRAMs took one BUFx4 leaf and
# read 195 ps of clock slew, and on other leaves an SRAM took a weight
# SRAM's leaf of 36 registers to 80 ps. Each SRAM now has a leaf of its own,
# driven by the strongest clock buffer.
set clock_macro_own_leaf 1
set clock_macro_driver   BUFx12f_ASAP7_75t_L
