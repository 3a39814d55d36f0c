# ============================================================================
# bfx_carrier.common.tcl : partition constraints of every mode
# ============================================================================

# ---------------------------------------------------------------- margins

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only and take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------- boundary

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- ports

# Both levels keep registers close to these ports and share the core period
# equally across the boundary.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival $core_clock]

set_input_delay  {*}$core_reference -max 500 [all_inputs -no_clocks]
set_input_delay  {*}$core_reference -min 0   [all_inputs -no_clocks]
set_output_delay {*}$core_reference -max 500 [all_outputs]
set_output_delay {*}$core_reference -min 0   [all_outputs]
