name,figure,value
bfx_carrier,bench_latency_cycles,23
bfx_carrier,bench_peak_from_ns,67706
bfx_carrier,bench_peak_to_ns,134661
bfx_carrier,bench_symbol_cycles,6336
bfx_carrier,cell_area_um2,4448.05
bfx_carrier,core_area_um2,12860.9
bfx_carrier,die_area_um2,13368.4
bfx_carrier,excepted_endpoints,0
bfx_carrier,exceptions,5
bfx_carrier,hold_slack_ns,0.012448
bfx_carrier,period_ns,1
bfx_carrier,power_mw,31.0794
bfx_carrier,setup_slack_ns,0.017741
bfx_carrier,synth_cells,21060
bfx_carrier,timed_endpoints,35046
bfx_carrier,wire_length_um,156060
bfx_carrier_spare,bench_latency_cycles,23
bfx_carrier_spare,bench_peak_from_ns,67706
bfx_carrier_spare,bench_peak_to_ns,134661
bfx_carrier_spare,bench_symbol_cycles,6336
bfx_carrier_spare,cell_area_um2,4529.15
bfx_carrier_spare,core_area_um2,12860.9
bfx_carrier_spare,die_area_um2,13368.4
bfx_carrier_spare,excepted_endpoints,0
bfx_carrier_spare,exceptions,5
bfx_carrier_spare,hold_slack_ns,0.01658
bfx_carrier_spare,period_ns,1
bfx_carrier_spare,power_mw,31.3112
bfx_carrier_spare,setup_slack_ns,0.016977
bfx_carrier_spare,synth_cells,21060
bfx_carrier_spare,timed_endpoints,35046
bfx_carrier_spare,wire_length_um,153390
bfx_top,bench_latency_cycles,23
bfx_top,bench_peak_from_ns,67706
bfx_top,bench_peak_to_ns,134661
bfx_top,bench_symbol_cycles,6336
bfx_top,cell_area_um2,4389.99
bfx_top,core_area_um2,98495.8
bfx_top,die_area_um2,100000
bfx_top,excepted_endpoints,1218
bfx_top,exceptions,15
bfx_top,hold_slack_ns,0.01526
bfx_top,max_delays_ns,1
bfx_top,period_ns,1
bfx_top,power_mw,159.968
bfx_top,setup_slack_ns,0.026202
bfx_top,synth_cells,18190
bfx_top,timed_endpoints,33912
bfx_top,wire_length_um,399595
bfx_top_compact,bench_latency_cycles,23
bfx_top_compact,bench_peak_from_ns,25136
bfx_top_compact,bench_peak_to_ns,73083
bfx_top_compact,bench_reload_cycles,8709
bfx_top_compact,bench_symbol_cycles,6336
bfx_top_compact,cell_area_um2,4661.52
bfx_top_compact,core_area_um2,84856.6
bfx_top_compact,die_area_um2,86250
bfx_top_compact,excepted_endpoints,1382
bfx_top_compact,exceptions,15
bfx_top_compact,hold_slack_ns,0.015145
bfx_top_compact,max_delays_ns,1
bfx_top_compact,period_ns,1
bfx_top_compact,power_mw,160.013
bfx_top_compact,setup_slack_ns,0.03088
bfx_top_compact,synth_cells,18999
bfx_top_compact,timed_endpoints,35202
bfx_top_compact,wire_length_um,415443
bfx_top_eco,bench_latency_cycles,23
bfx_top_eco,bench_peak_from_ns,25136
bfx_top_eco,bench_peak_to_ns,73083
bfx_top_eco,bench_reload_cycles,8709
bfx_top_eco,bench_symbol_cycles,6336
bfx_top_eco,cell_area_um2,4550.94
bfx_top_eco,core_area_um2,98495.8
bfx_top_eco,die_area_um2,100000
bfx_top_eco,excepted_endpoints,1118
bfx_top_eco,exceptions,15
bfx_top_eco,hold_slack_ns,0.01526
bfx_top_eco,max_delays_ns,1
bfx_top_eco,period_ns,1
bfx_top_eco,power_mw,160.094
bfx_top_eco,setup_slack_ns,0.026205
bfx_top_eco,synth_cells,18999
bfx_top_eco,timed_endpoints,35202
bfx_top_eco,wire_length_um,412025
bfx_top_eco2,bench_latency_cycles,23
bfx_top_eco2,bench_peak_from_ns,25136
bfx_top_eco2,bench_peak_to_ns,73083
bfx_top_eco2,bench_reload_cycles,8709
bfx_top_eco2,bench_symbol_cycles,6336
bfx_top_eco2,cell_area_um2,4874.36
bfx_top_eco2,core_area_um2,84856.6
bfx_top_eco2,die_area_um2,86250
bfx_top_eco2,excepted_endpoints,1398
bfx_top_eco2,exceptions,15
bfx_top_eco2,hold_slack_ns,0.016391
bfx_top_eco2,max_delays_ns,1
bfx_top_eco2,period_ns,1
bfx_top_eco2,power_mw,161.483
bfx_top_eco2,setup_slack_ns,0.058112
bfx_top_eco2,synth_cells,18818
bfx_top_eco2,timed_endpoints,35214
bfx_top_eco2,wire_length_um,436025
bfx_top_r23,bench_latency_cycles,23
bfx_top_r23,bench_peak_from_ns,25141
bfx_top_r23,bench_peak_to_ns,73088
bfx_top_r23,bench_reload_cycles,8709
bfx_top_r23,bench_symbol_cycles,6336
bfx_top_r23,cell_area_um2,4733.6
bfx_top_r23,core_area_um2,84856.6
bfx_top_r23,die_area_um2,86250
bfx_top_r23,excepted_endpoints,1534
bfx_top_r23,exceptions,15
bfx_top_r23,hold_slack_ns,0.014895
bfx_top_r23,max_delays_ns,1
bfx_top_r23,period_ns,1
bfx_top_r23,power_mw,161.486
bfx_top_r23,setup_slack_ns,0.04829
bfx_top_r23,synth_cells,19003
bfx_top_r23,timed_endpoints,35298
bfx_top_r23,wire_length_um,434832
bfx_top_spare,bench_latency_cycles,23
bfx_top_spare,bench_peak_from_ns,25136
bfx_top_spare,bench_peak_to_ns,73083
bfx_top_spare,bench_reload_cycles,8709
bfx_top_spare,bench_symbol_cycles,6336
bfx_top_spare,cell_area_um2,4874.36
bfx_top_spare,core_area_um2,84856.6
bfx_top_spare,die_area_um2,86250
bfx_top_spare,excepted_endpoints,1398
bfx_top_spare,exceptions,15
bfx_top_spare,hold_slack_ns,0.016388
bfx_top_spare,max_delays_ns,1
bfx_top_spare,period_ns,1
bfx_top_spare,power_mw,161.482
bfx_top_spare,setup_slack_ns,0.058105
bfx_top_spare,synth_cells,18999
bfx_top_spare,timed_endpoints,35214
bfx_top_spare,wire_length_um,435826
