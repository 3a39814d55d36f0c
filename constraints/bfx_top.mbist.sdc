# ============================================================================
# bfx_top.mbist.sdc : top-level constraints, memory BIST mode
# ============================================================================

# ---------------------------------------------------------------- mode

# The BIST engine owns every FIFO SRAM in this mode. The wrappers' select
# buffers are held on the BIST side, and only the BIST paths reach the macros.
set_case_analysis 1 [get_pins -hierarchical *u_bist_sel/Y]

# ---------------------------------------------------------------- functional mode

source [file join [file dirname [info script]] bfx_top.func.sdc]
