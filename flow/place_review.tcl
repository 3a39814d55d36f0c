# ============================================================================
# place_review.tcl : placed timing of chosen paths and global-route overflow
# ============================================================================

source flow/session.tcl

open_stage place
set review $::env(REVIEW_DIR)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ---------------------------------------------------------------- path groups

# worst path of each group, with its count of endpoints
if {$design eq "bfx_carrier"} {
  set groups [list \
    tone_inputs     [list -from [get_ports tone_*]] \
    fifo_outputs    [list -to [get_ports {out0_* out1_*}]] \
    registers       [list -from [all_registers] -to [all_registers]]]
} else {
  set groups [list \
    fifo_read       [list -from [get_cells -hierarchical *u_fifo_sram.u_macro]] \
    fifo_to_carrier [list -to [get_pins u_carrier*/tone_*]] \
    carrier_egress  [list -from [get_pins {u_carrier*/out0_* u_carrier*/out1_*}]] \
    egress_ports    [list -to [get_ports eg*]] \
    ingress_ports   [list -from [get_ports ing*]]]
}

set report [open $review/paths.txt w]
puts $report [format "%-16s %9s %9s  %-44s %s" group slack_ps paths start end]
foreach {name selection} $groups {
  set ends [find_timing_paths -path_delay max {*}$selection -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-16s %9s %9d  no path" $name - 0]
    continue
  }
  puts $report [format "%-16s %9.1f %9d  %-44s %s" $name [expr {[$worst slack] * 1e12}] [llength $ends] \
    [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
}
close $report

foreach {name selection} $groups {
  report_checks -path_delay max {*}$selection -fields {slew cap fanout} -digits 1 > $review/path_$name.txt
}

# ---------------------------------------------------------------- global route

# The routing stage's layers and adjustment, with congestion let through so
# that the overflow is counted rather than stopping the run.
source $::env(FINISH_CONFIG)
set signal_range [join $route_signal_layers -]
set_routing_layers -signal $signal_range -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment $signal_range $route_adjustment
global_route -congestion_iterations $route_iterations -allow_congestion \
  -congestion_report_file $review/congestion.rpt -verbose
