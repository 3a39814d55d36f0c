# vinita-bfx top level: modes of the release 1.x layouts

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
