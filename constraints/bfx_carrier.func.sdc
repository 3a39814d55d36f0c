# ============================================================================
# bfx_carrier.func.sdc : partition constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks

create_clock -name clk -period 1000 [get_ports clk]

# ---------------------------------------------------------------- mode

# Functional mode holds the scan multiplexers and the clock gates' test
# enables on their functional side.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- margins and ports

set core_clock clk
source [file join [file dirname [info script]] bfx_carrier.common.tcl]
source [file join [file dirname [info script]] bfx_carrier.outfifo.tcl]
