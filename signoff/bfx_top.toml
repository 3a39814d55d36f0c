# vinita-bfx top level: sign-off configuration

include = ["signoff/bfx_top.limits.toml", "signoff/bfx_top.common.toml", "signoff/bfx_top.partition.toml", "signoff/bfx_top.modes.toml",
           "signoff/bfx_top.bumps.toml"]
design  = "design.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/bfx_top/synth.v"
def   = "build/bfx_top/final.def"
gds   = "build/bfx_top/final.gds"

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
