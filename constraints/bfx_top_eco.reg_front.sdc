# ============================================================================
# bfx_top_eco.reg_front.sdc : register front end, synthesized alone
# ============================================================================

# ---------------------------------------------------------------- clocks

# The front end runs on reg_clk, which the top's multiplexer passes to its
# clk pin. Its crossings to the core take the top's constraints in layout.
create_clock -name reg_clk -period 5000 [get_ports clk]
