# ============================================================================
# bfx_carrier.finish.cfg.tcl : partition settings from clock tree to GDS
# ============================================================================

# ---------------------------------------------------------------- clock tree

# LVT buffers keep the tree within the 250 ps that the plan gives the
# partition from its clock pin to the registers and SRAM clock pins.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      25
set clock_macros        {fakeram_256x128 fakeram7_256x32}
set clock_macro_pin     clk

# The fakeram inputs need about 50 ps of hold, which the repair reaches only
# with some slack in hand for the extracted wires.
set hold_margin         20
set tree_setup_margin   5

# ---------------------------------------------------------------- routing

set route_signal_layers {M2 M6}
set route_clock_layers  {M4 M6}
set route_adjustment    0.25
set route_iterations    50

# ---------------------------------------------------------------- fill

# Every threshold flavour has its own implant layer, so each needs fillers
# of its own flavour.
set fill_cells {}
foreach flavour {R L SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$flavour
  }
}
