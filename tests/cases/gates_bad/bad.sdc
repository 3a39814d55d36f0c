# ============================================================================
# bad.sdc : constraints that name a missing port and leave outputs free
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports no_such_input]
