# ============================================================================
# bfx_top.views.sdc : top-level constraints for its timing views
# ============================================================================

# ---------------------------------------------------------------- clocks

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name reg_clk -period 5000  [get_ports reg_clk]
create_clock -name tck     -period 10000 [get_ports tck]

# ---------------------------------------------------------------- mode

# The views are of the functional mode, with the clock multiplexers on clk
# and reg_clk and the scan multiplexers and clock gates' test enables on
# their functional side. scan_clk is no clock here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- boundary

# The view carries the block's own delays only. Margins, derates and port
# budgets are the chip's. No driving cell is set, because the model would
# count it into every arc, clock pins included.
set_load 0 [all_outputs]
