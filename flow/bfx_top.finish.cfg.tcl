# ============================================================================
# bfx_top.finish.cfg.tcl : top-level settings from clock tree to GDS
# ============================================================================

# ---------------------------------------------------------------- clock tree

# The FIFO SRAMs join the register tree after it is built. The partitions
# stay on the tree and are balanced by the clock latency of their views.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      40
set clock_macros        {fakeram_256x128}
set clock_macro_pin     clk

set hold_margin         20
set tree_setup_margin   5

# ---------------------------------------------------------------- routing

# M8 and M9 carry power only.
set route_signal_layers {M2 M7}
set route_clock_layers  {M4 M7}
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
