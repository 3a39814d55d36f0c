# vinita-bfx carrier partition, 1.1 GHz grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 56000                       # twice the partition's estimate of 28,000

[limits]
ir_drop_pct = 0.6                   # the partition's share of 2.4% at 1x peak power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.85     # 3.5 mW at one access per 1 GHz cycle, taken at 1.1 GHz
macro_mw.fakeram7_256x32 = 1.65     # 1.5 mW at one access per 1 GHz cycle, taken at 1.1 GHz

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.909                   # 1.1 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_symbol_cycles"
max = 6336

[[goal]]
figure = "die_area_um2"             # release 2.1's partition outline
max = 13400
