# ============================================================================
# bfx_top.common.tcl : top-level constraints of every mode
# ============================================================================

# ---------------------------------------------------------------- test clock

create_clock -name tck -period 10000 [get_ports tck]

# ---------------------------------------------------------------- margins

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The FIFO macros have a typical view only and take twice the derate.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------- boundary

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- ingress, egress and rotation

set core_reference [at_mean_arrival $core_clock]
set core_inputs    [get_ports {ing*_valid ing*_sos ing*_data* eg*_ready}]
set core_outputs   [get_ports {ing*_ready eg*_valid eg*_tag* eg*_data* rot_*}]

set_input_delay  {*}$core_reference -max 400 $core_inputs
set_input_delay  {*}$core_reference -min 0   $core_inputs
set_output_delay {*}$core_reference -max 500 $core_outputs
set_output_delay {*}$core_reference -min 0   $core_outputs

# ---------------------------------------------------------------- register port

set register_reference [at_mean_arrival $register_clock]
set register_inputs    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs   [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$register_reference -max 2250 $register_inputs
set_input_delay  {*}$register_reference -min 0    $register_inputs
set_output_delay {*}$register_reference -max 2250 $register_outputs
set_output_delay {*}$register_reference -min 0    $register_outputs

# The request and acknowledge levels cross through two-stage synchronizers,
# and the address, write data and read data stay held until the other side
# has seen them. Every path between the two clocks is bounded to one core
# period, which keeps the held fields ahead of the level that qualifies
# them, and its hold check is cut. In shift mode scan_clk clocks both sides,
# and the paths are timed as one domain.
if {$register_clock ne $core_clock} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $register_clock] -to [get_clocks $core_clock]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks $register_clock]
    set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks $core_clock]
    set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $register_clock]
}

# ---------------------------------------------------------------- test access port

# tdo leaves on the falling edge of tck and is taken at the next rising one.
set test_reference [at_mean_arrival tck]

set_input_delay  {*}$test_reference -max 4000 [get_ports {tms tdi}]
set_input_delay  {*}$test_reference -min 0    [get_ports {tms tdi}]
set_output_delay {*}$test_reference -max 4000 [get_ports tdo]
set_output_delay {*}$test_reference -min 0    [get_ports tdo]

# The BIST request and the status levels cross between tck and the core
# through two-stage synchronizers, and the SRAM mask and the fail bits stay
# held while the levels are seen. Every path between the two clocks is
# bounded to one core period, and its hold check is cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_clock]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks tck]

# ---------------------------------------------------------------- resets

# rst_n and reg_rst_n are asynchronous at the pins and reach only their own
# synchronizers. trst_n must act with tck stopped and clears the TAP flops
# directly. Each is bounded to one core period, and its hold check is cut.
set asynchronous_resets [get_ports {rst_n reg_rst_n trst_n}]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_resets
set_false_path -hold -from $asynchronous_resets
