# ============================================================================
# bfx_carrier.cfg.tcl : layout settings of the carrier partition
# ============================================================================

# ---------------------------------------------------------------- floorplan

# The core is as tall as a weight SRAM (84 um) with 3 um above and below it,
# and as wide as 54% utilization of cells and macros asks.
set site_name           asap7sc7p5t
set core_utilization    0.54
set core_rows           334
set core_margin         {1.08 1.08}
set macro_halo          2.0

set weight_sram         fakeram_256x128
set phasor_sram         fakeram7_256x32
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# ---------------------------------------------------------------- pins

# Edges of a copy placed R0. The south copies at the top are mirrored (MX),
# so the control edge of every copy faces the mid channel.
set pin_layers {
  horizontal  M6
  vertical    M5
}
set pin_sides {
  left    {tone_valid tone_ready tone_sos tone_data*}
  right   {out0_* out1_*}
  bottom  {cfg_* slope_* enable error mbist_* scan_en test_mode scan_in* scan_out*}
}
set pin_middle          {clk rst_n}
set pin_middle_span     4.0

# ---------------------------------------------------------------- power grid

set supply_pin_layer    M6
set rail_layers         {M1 M2}
set rail_width          0.018
set rail_pitch          0.54
set straps {
  M5  {width 0.12   spacing 0.072  pitch 5.4  offset 0.300}
  M6  {width 0.288  spacing 0.096  pitch 5.4  offset 0.513}
}
set grid_connections    {{M1 M2} {M2 M5} {M5 M6}}
set macro_connections   {{M4 M5}}

# ---------------------------------------------------------------- scan

set scan_chains         4
set scan_first_port     0
set scan_chain_limit    1600
set scan_band_height    10.0
set scan_exclude_clocks {}
set scan_exclude_names  {{(^|\.)meta(\[|\$|$)}}
set scan_enable_port    scan_en
set scan_enable_buffer  BUFx4_ASAP7_75t_R
set scan_enable_leaves  24

# ---------------------------------------------------------------- placement

set signal_layers       {M2 M6}
set clock_layers        {M4 M6}
set first_density       0.60
set place_density       0.62
set setup_margin        0.0
