# vinita-bfx top level: sign-off configuration

include = "signoff/bfx_top.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/bfx_top/synth.v"
def   = "build/bfx_top/final.def"
gds   = "build/bfx_top/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc = ["constraints/bfx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfx_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bfx_top.mbist.sdc"]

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

# The scan ports are idle outside shift mode but still reach scan flops, so
# they keep the budgets of the adjacent-block ports against clk there.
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

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request", "u_reg_engine.core_up", "u_reg_engine.core_idle", "u_reg_engine.core_ack"]
reason = "the register port's four-phase request and acknowledge levels, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_we", "u_reg_front.hold_addr", "u_reg_front.hold_wdata", "u_reg_engine.core_rdata"]
reason = "the register port's write flag, address and data, held from the request until the acknowledge and taken under the synchronized level"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_req", "u_mbist_ctrl.tap_ack", "u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_mbist_ctrl.refused"]
reason = "the BIST request from the TAP and the acknowledge and status levels back to it"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_mask", "u_mbist_ctrl.fail"]
reason = "the SRAM mask, held under the request and taken at an accepted start, and the fail bits, read only under the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "the core and register port resets are asynchronous at the pins and synchronized in their own domains"

[[crossing]]
scheme = "static"
from = ["u_carrier*.out0_tag[3]", "u_carrier*.out1_tag[3]"]
reason = "bit 3 of a lane's subarray number is tied inside the partition (0 on lane 0, 1 on lane 1), so its timing view gives these pins no arc"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 test reset must act with tck stopped, so it clears the TAP flops directly, and it is released with tck stopped or TMS high, which keeps the TAP in Test-Logic-Reset"

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/bfx_sram_model.sv", "tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# the partition, hardened and placed four times, by its routed views
[[macro]]
name = "bfx_carrier"
lef  = "build/bfx_carrier/views/bfx_carrier.lef"
gds  = "build/bfx_carrier/final.gds"
lib  = { slow = "build/bfx_carrier/views/bfx_carrier_ss.lib", typical = "build/bfx_carrier/views/bfx_carrier_tt.lib", fast = "build/bfx_carrier/views/bfx_carrier_ff.lib" }

# ---------------------------------------------------------------- power

# The workload run loads its tables first, so the window starts once all
# four FIFOs are full and ends when the last beat is taken.
[power]
workload = "test=workload"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"
