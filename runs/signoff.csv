name,figure,value
bfx_carrier,bench_latency_cycles,23
bfx_carrier,bench_peak_from_ns,67706
bfx_carrier,bench_peak_to_ns,134661
bfx_carrier,bench_symbol_cycles,6336
bfx_carrier,cell_area_um2,4446.99
bfx_carrier,core_area_um2,12860.9
bfx_carrier,die_area_um2,13368.4
bfx_carrier,excepted_endpoints,0
bfx_carrier,exceptions,5
bfx_carrier,hold_slack_ns,0.008964
bfx_carrier,period_ns,1
bfx_carrier,power_mw,31.2937
bfx_carrier,setup_slack_ns,0.024328
bfx_carrier,synth_cells,21060
bfx_carrier,timed_endpoints,35044
bfx_carrier,wire_length_um,152596
