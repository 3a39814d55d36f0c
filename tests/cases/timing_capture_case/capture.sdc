# ============================================================================
# capture.sdc : capture constraints with the wrong mode pins
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints bfx_top.capture.sdc]

# ---------------------------------------------------------------- wrong pins

# test_mode held low selects the functional clocks, which this mode does not
# create, so the registers behind the multiplexers lose their clock.
set_case_analysis 0 [get_ports test_mode]

# scan_en stays right at the port, but one copy's scan enables are held
# high from its pin.
set_case_analysis 1 [get_pins u_carrier2/scan_en]
