# vinita-bfx carrier partition: budgets, structure, macros and power of every release

# ---------------------------------------------------------------- port budgets

# Every port is synchronous to the clock pin, and the top and the partition
# each take half of the period across the boundary, except at the output
# FIFO outputs. Those reach the east egress strip through the top's channel
# repeaters, so the top takes 600 ps there and the partition 400 ps.
[[timing.port]]
name = ["out0_valid", "out0_tag*", "out0_data*", "out1_valid", "out1_tag*", "out1_data*"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["tone_*", "out0_ready", "out1_ready", "cfg_*", "slope_*", "enable", "error", "mbist_*", "rst_n", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ---------------------------------------------------------------- scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains after synthesis"

# ---------------------------------------------------------------- structure

[[allow]]
what = "constant_output"
names = ["out0_tag[3]", "out1_tag[3]"]
reason = "lane 0 carries subarrays 0 to 7 and lane 1 subarrays 8 to 15, so bit 3 of each lane's subarray number never changes"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock multiplexer of its own, and the port keeps the test interface of both levels alike"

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
