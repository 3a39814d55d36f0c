# ============================================================================
# final.tcl : final database, netlist and parasitics of a level
# ============================================================================

source flow/session.tcl
source flow/reports.tcl
source flow/corners.tcl
source $::env(FINISH_CONFIG)

# The routed database, or the one that an ECO stage made from it
set ::clock_tree_built 1
open_corners $::env(STAGE_INPUT)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- checks

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------- parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# ---------------------------------------------------------------- reports

report_stage_timing final
report_clock_tree final
report_cells final

# ---------------------------------------------------------------- views

save_stage final
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
write_sdc $build/final.sdc
