# vinita-bfx top level with posted register writes: clock-domain crossings

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.write_gray", "u_reg_drain.read_gray", "u_reg_front.flush", "u_reg_drain.flush_ack", "u_reg_engine.core_up"]
reason = "the queue's Gray pointers, the flush request and acknowledge, and the core's up level, each a register synchronized in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.queue_we", "u_reg_front.queue_addr", "u_reg_front.queue_wdata", "u_reg_engine.core_rdata"]
reason = "queue entries, written with their pointer and taken by the drain under the synchronized write pointer, and the engine's read data, taken by the front end when the synchronized read pointer shows the queue empty"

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
