# ============================================================================
# bfx_carrier.shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks

# The top drives scan_clk onto the clock pin in this mode.
create_clock -name scan_clk -period 10000 [get_ports clk]

# ---------------------------------------------------------------- mode

# Shift mode holds the scan multiplexers and the clock gates' test enables
# on their shift side.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- margins and ports

set core_clock scan_clk
source [file join [file dirname [info script]] bfx_carrier.common.tcl]
source [file join [file dirname [info script]] bfx_carrier.outfifo.tcl]
