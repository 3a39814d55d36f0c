# ============================================================================
# bfx_carrier.mbist.sdc : partition constraints, memory BIST mode
# ============================================================================

# ---------------------------------------------------------------- mode

# The BIST engine owns every SRAM in this mode. The wrappers' select buffers
# are held on the BIST side, and only the BIST paths reach the macros.
set_case_analysis 1 [get_pins -hierarchical *u_bist_sel/Y]

# ---------------------------------------------------------------- functional mode

source [file join [file dirname [info script]] bfx_carrier.func.sdc]
