# vinita-bfx top level, 1.1 GHz grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000                       # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.8                   # 3% at 1.25x peak power is 2.4% at 1x: 1.8% top, 0.6% partition

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.85     # 3.5 mW at one access per 1 GHz cycle, taken at 1.1 GHz

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.909                   # 1.1 GHz
uncertainty_ns = [0.010, 0.030]

# ---------------------------------------------------------------- ports

# The neighbours' own delays, so they keep their values at 1.1 GHz.
[[timing.port]]
name = ["ing*", "eg*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rot_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_symbol_cycles"      # one symbol on a lane, FIFOs full
max = 6336

[[goal]]
figure = "bench_latency_cycles"     # first ingress beat to last egress sample, uncontended
max = 26

[[goal]]
figure = "bench_reload_cycles"      # 2,176 weight fields written back to back, then read back
max = 12500

[[goal]]
figure = "die_area_um2"             # release 2.0's compact outline, 375 x 230 um
max = 87500
