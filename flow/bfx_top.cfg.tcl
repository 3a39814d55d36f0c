# ============================================================================
# bfx_top.cfg.tcl : layout settings of the top level
# ============================================================================

# ---------------------------------------------------------------- floorplan

# The die is a multiple of the 50 um bump pitch with a 25 um bump margin on
# every edge. Partitions stand 2 x 2, carrier 0 northwest, 1 southwest, 2
# northeast and 3 southeast. The south copies are mirrored (MX), so the
# control edge of every copy faces the mid channel.
set site_name           asap7sc7p5t
set die_size            {400.0 250.0}
set core_margin         {1.08 1.08}
set macro_halo          2.0

set partition_master    bfx_carrier
set partition_places {
  0  {column west  row north  orient R0}
  1  {column west  row south  orient MX}
  2  {column east  row north  orient R0}
  3  {column east  row south  orient MX}
}
set channel             10.0
set south_strip         40.0
set east_strip          44.0

# FIFO SRAMs of carriers 0 and 1 stand in the column next to the partitions,
# those of carriers 2 and 3 in the outer column, each in its carrier's row.
set fifo_sram           fakeram_256x128
set fifo_columns {
  0  inner
  1  inner
  2  outer
  3  outer
}
set fifo_column_gap     6.0

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# ---------------------------------------------------------------- pins

set pin_layers {
  horizontal  M6
  vertical    M5
}
set pin_sides {
  left    {ing*}
  right   {eg* rot_*}
  bottom  {reg_* tck trst_n tms tdi tdo scan_clk scan_en test_mode scan_in* scan_out*}
}
set pin_corner          {clk rst_n}
set pin_corner_offset   4.0

# ---------------------------------------------------------------- power grid

# Bumps stand on a 50 um checkerboard, VDD where i + j is even. The sign-off
# solver gives each partition's current to the middle of its supply straps,
# under the bump columns at x = 125 and 275 um, so the grid must carry about
# 50 mA a partition down there. Each band of M9 between two bump columns
# holds straps of one net, VDD and VSS bands in turn, and takes the pads of
# both columns beside it, so it is fed every 50 um along its length. Each
# pad is a comb of M9 fingers over the M8 straps under it, with via arrays
# down to those of its own net. M8 runs at the densest pitch its 1 um wide
# spacing allows. M7 runs every 5.4 um, and every 2.7 um over the middle
# 24 um of each partition, where at 5.4 um the straps dropped 4 mV more.
# Dense M7 over the whole partitions left the top's clock tree 35 ps later,
# since its wires cross the partitions on M7 alone.
# Offsets count from the core edge to the centre of the first (VDD) strap.
set supply_pin_layer    M9
set rail_layers         {M1 M2}
set rail_width          0.018
set rail_pitch          0.54
set straps {
  M5  {width 0.12   spacing 0.072  pitch 5.4   offset 0.300}
  M6  {width 0.288  spacing 0.096  pitch 5.4   offset 0.513}
  M7  {width 0.544  spacing 2.156  pitch 5.4   offset 2.0}
  M8  {width 1.5    spacing 1.0    pitch 5.0   offset 1.42   starts_with POWER}
}
set grid_connections {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 {0.078 0.078}}
  {M7 M8}
  {M8 M9 {0.114 0.114}}
}
set macro_connections   {{M4 M5} {M6 M7 {0.078 0.078}}}
set partition_straps {
  M7  {width 0.544  spacing 2.156  pitch 5.4   offset 2.0}
  M7  {width 0.544  spacing 2.156  pitch 5.4   offset 3.35   span 24.0}
}
set partition_connections {{M6 M7 {0.078 0.078}} {M7 M8}}
set bump_pitch          50.0
set bump_margin         25.0
set bump_pad            16.0
set band_layer          M9
set band_strap_width    1.6
set band_strap_spacing  1.0
set band_clearance      1.1

# sign-off feed points, spread across each finger of a pad
set bump_feed_points    5
set bump_feed_size      1.5

# ---------------------------------------------------------------- scan

# Chains 0 to 15 are the partitions' own, and the top's are 16 to 19.
set scan_chains         4
set scan_first_port     16
set scan_chain_limit    1600
set scan_port_gate      AND2x2_ASAP7_75t_R
set scan_band_height    10.0
set scan_exclude_clocks {tck}
set scan_exclude_names  {{(^|\.)meta(\[|\$|$)}}
set scan_enable_port    scan_en
set scan_enable_buffer  BUFx4_ASAP7_75t_R
set scan_enable_leaves  24

# ---------------------------------------------------------------- placement

# Repair left trst_n on registers without its buffer, so the top holds its
# port nets once they are buffered.
set keep_port_buffers   1

set signal_layers       {M2 M7}
set clock_layers        {M4 M7}
set first_density       0.50
set place_density       0.55
set setup_margin        0.0

# ---------------------------------------------------------------- gates

# The first stages of the reset synchronizers take the asynchronous reset
# pins. A maximum delay bounds them, but with no input delay on a reset the
# timer still lists them as unconstrained endpoints.
set gate_free_endpoints {u_core_reset_sync.meta$_DFF_P_/D u_reg_reset_sync.meta$_DFF_P_/D}
