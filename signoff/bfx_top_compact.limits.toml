# vinita-bfx top level, compact outline: the specification's limits beside those of bfx_top

kind = "block"
kit = "asap7"

[[goal]]
figure = "die_area_um2"             # compact outline: 12.5% below the 400 x 250 um of release 1.x
max = 87500

[[goal]]
figure = "bench_reload_cycles"      # 2,176 weight fields written back to back, then read back
max = 12500
