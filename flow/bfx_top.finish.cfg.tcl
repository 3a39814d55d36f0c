# ============================================================================
# bfx_top.finish.cfg.tcl : top-level settings from clock tree to GDS
# ============================================================================

# ---------------------------------------------------------------- clock tree

# The FIFO SRAMs join the register tree after it is built. The partitions
# hang on the trunk and are balanced against the top's registers by the
# clock tree path of their views.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      40
set clock_macros        {fakeram_256x128}
set clock_macro_pin     clk
set clock_macro_driver  BUFx12f_ASAP7_75t_L
set clock_gate_cells    ICG*
set clock_gate_input    CLK

# Trunk from the corner pin to the channel cross, a repeater every 100 um or
# less, 20 um up into the south strip. Delay buffers of about 15 ps balance
# the partitions against the top's registers to within 8 ps.
set clock_trunk_port        clk
set clock_trunk_clock       clk
set clock_trunk_mux         u_clk_mux.u_mux
set clock_trunk_mux_module  u_clk_mux.
set clock_trunk_buffer      BUFx16f_ASAP7_75t_L
set clock_branch_buffer     BUFx12f_ASAP7_75t_L
set clock_trunk_height      20.0
set clock_trunk_span        100.0
set clock_trunk_test_pin    B1
set clock_delay_buffer      BUFx2_ASAP7_75t_L
set clock_balance_rounds    8
set clock_balance_tolerance 8.0
set clock_branch_tolerance  8.0

# In shift mode scan_clk reaches the register front end through its own
# multiplexer, which takes a delay chain to meet the core's trunk.
set clock_test_mux          u_reg_clk_mux.u_mux
set clock_test_clock        scan_clk
set clock_test_front        reg_clk
set clock_test_delay_buffer BUFx4_ASAP7_75t_R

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
