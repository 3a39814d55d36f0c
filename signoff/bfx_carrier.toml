# vinita-bfx carrier partition: sign-off configuration

include = ["signoff/bfx_carrier.limits.toml", "signoff/bfx_carrier.common.toml"]
design  = "designs/bfx_carrier.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/bfx_carrier/synth.v"
def   = "build/bfx_carrier/final.def"
gds   = "build/bfx_carrier/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc = ["constraints/bfx_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfx_carrier.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bfx_carrier.mbist.sdc"]
