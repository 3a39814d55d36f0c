# ============================================================================
# bfx_top.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# ---------------------------------------------------------------- mode

# Shift mode selects scan_clk at both clock multiplexers and holds the scan
# multiplexers and the clock gates' test enables on their shift side.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- margins, ports and crossings

# scan_clk clocks the core and the register front end alike here, and the
# functional ports keep their budgets against it.
set core_clock     scan_clk
set register_clock scan_clk
source [file join [file dirname [info script]] bfx_top.common.tcl]

# ---------------------------------------------------------------- scan ports

source [file join [file dirname [info script]] bfx_top.scan.tcl]
