# ============================================================================
# bfx_carrier_spare.cfg.tcl : partition settings with spare cell islands
# ============================================================================

# Release 1.1's partition settings, with the islands below.
source flow/bfx_carrier.cfg.tcl

# ---------------------------------------------------------------- spare cells

# The island mix of both levels.
source flow/spare_mix.tcl

# Four rows of five islands cover the rows between the weight SRAMs, and one
# island each the four short rows under and over them. Name, two ends in um
# and the number of islands on each line.
set spare_lines {
  a   19.8  12.4  125.0  12.4  5
  b   19.8  35.0  125.0  35.0  5
  c   19.8  57.5  125.0  57.5  5
  d   19.8  80.1  125.0  80.1  5
  sw   1.08  1.6   19.8   1.6  1
  se 125.0   1.6  143.7   1.6  1
  nw   1.08 90.7   19.8  90.7  1
  ne 125.0  90.7  143.7  90.7  1
}
set spare_keep_out      {}
set spare_distance      17.0

# Every spare flop is on the partition's clock.
set spare_clocks        {clk {port clk}}
set spare_default_clock clk
set spare_island_clocks {}
set spare_reset_islands {}

