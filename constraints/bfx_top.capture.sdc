# ============================================================================
# bfx_top.capture.sdc : top-level constraints, scan capture
# ============================================================================

# ---------------------------------------------------------------- clocks

# Capture keeps the shift period. The tester drives one scan_clk waveform
# for the load, capture and unload of a stuck-at pattern, and no pattern
# captures at speed. Hold, which is what this mode adds, does not depend on
# the period.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# ---------------------------------------------------------------- mode

# Capture selects scan_clk at both clock multiplexers, like shift, and holds
# the scan multiplexers and the clock gates' test enables on their
# functional side.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- margins, ports and crossings

# The core and the register front end are one domain of scan_clk here, so
# the paths between them are timed with setup and hold like any other.
set core_clock     scan_clk
set register_clock scan_clk
source [file join [file dirname [info script]] bfx_top.common.tcl]

# ---------------------------------------------------------------- scan ports

source [file join [file dirname [info script]] bfx_top.scan.tcl]
