# ============================================================================
# bfx_top_eco.reg_drain.sdc : register queue drain, synthesized alone
# ============================================================================

# ---------------------------------------------------------------- clocks

# The drain runs on the core clock. Its queue inputs cross from reg_clk and
# take the top's constraints in layout.
create_clock -name clk -period 1000 [get_ports clk]
