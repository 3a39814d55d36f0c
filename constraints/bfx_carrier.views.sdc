# ============================================================================
# bfx_carrier.views.sdc : partition constraints for its timing views
# ============================================================================

# ---------------------------------------------------------------- clocks

create_clock -name clk -period 1000 [get_ports clk]

# ---------------------------------------------------------------- boundary

# The view carries the partition's own delays only. Margins, derates and
# port budgets are the top's. No driving cell is set, because the model
# would count it into every arc, clock pin included, and so show the top a
# hold 20 to 25 ps better than flat timing gives.
set_load 0 [all_outputs]
