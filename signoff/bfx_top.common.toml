# vinita-bfx top level: ports, macros and power of every top layout

# ---------------------------------------------------------------- timing

[timing]
max_delay_ns = 1.0                  # every crossing and asynchronous reset within one core period

# scan_clk clocks the core and the register front end in shift mode, and the
# functional ports keep their budgets against it there.
[[timing.port]]
name = ["ing*", "eg*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rot_*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# The scan ports are idle outside shift mode. The scan outputs and the top's
# own scan inputs are gated there, the partitions' scan inputs still reach
# scan flops, and all keep the adjacent-block budgets against clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

# ---------------------------------------------------------------- scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains after synthesis"

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/bfx_sram_model.sv", "tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- power

# The workload run loads its tables first, so the window starts once all
# four FIFOs are full and ends when the last beat is taken.
[power]
workload = "test=workload"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"
