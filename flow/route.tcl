# ============================================================================
# route.tcl : global and detailed routing, fill
# ============================================================================

source flow/session.tcl
source flow/reports.tcl
source flow/corners.tcl
source $::env(FINISH_CONFIG)

# Port budgets follow the tree, as in the clock tree stage.
set ::clock_tree_built 1
open_corners cts
set_propagated_clock [all_clocks]
keep_port_nets 1

set signal_range [join $route_signal_layers -]
set_routing_layers -signal $signal_range -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment $signal_range $route_adjustment

# ---------------------------------------------------------------- global route

# Without -allow_congestion the router stops on overflow, so a crowded
# placement ends the stage here with its congestion report.
global_route -congestion_iterations $route_iterations \
  -congestion_report_file $reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# ---------------------------------------------------------------- repair on global routes

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing global_route
report_clock_tree global_route

save_stage global_route

# ---------------------------------------------------------------- antennas

# The kit's technology LEF holds no antenna rules and its libraries no diode,
# so the check is kept for the record and finds nothing to repair.
check_antennas -report_file $reports/global_route_antennas.txt

# ---------------------------------------------------------------- detailed route

detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex $route_signal_layers 0] \
  -top_routing_layer [lindex $route_signal_layers 1] -verbose 1

check_antennas -report_file $reports/route_antennas.txt

# ---------------------------------------------------------------- fill

filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- reports

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $handle
}
set report [open $reports/route_drc_count.txt w]
puts $report "router markers $markers"
close $report

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_stage_timing route
report_clock_tree route
report_cells route
report_wire_length -summary > $reports/route_wire.txt

save_stage route
