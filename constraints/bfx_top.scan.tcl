# ============================================================================
# bfx_top.scan.tcl : scan port budgets against scan_clk
# ============================================================================

# scan_en and test_mode take the budget only where no case analysis holds
# them, which is in the flow constraints.
set scan_reference [at_mean_arrival scan_clk]
set scan_inputs    [get_ports {scan_in* scan_en test_mode}]

set_input_delay  {*}$scan_reference -max 4000 $scan_inputs
set_input_delay  {*}$scan_reference -min 0    $scan_inputs
set_output_delay {*}$scan_reference -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0    [get_ports scan_out*]
