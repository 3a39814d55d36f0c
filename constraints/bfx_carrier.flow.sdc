# ============================================================================
# bfx_carrier.flow.sdc : partition constraints for placement and repair
# ============================================================================

# ---------------------------------------------------------------- clocks

create_clock -name clk -period 1000 [get_ports clk]

# ---------------------------------------------------------------- margins and ports

# scan_en and test_mode stay free and take the port budget. The shift paths
# are then timed against clk and get their hold repair with the rest.
set core_clock clk
source [file join [file dirname [info script]] bfx_carrier.common.tcl]
