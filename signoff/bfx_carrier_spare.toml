# vinita-bfx carrier partition with spare cells, release 2.1: sign-off configuration

include = ["signoff/bfx_carrier.limits.toml", "signoff/bfx_carrier.common.toml"]
design  = "designs/bfx_carrier_spare.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/bfx_carrier_spare/synth.v"
def   = "build/bfx_carrier_spare/final.def"
gds   = "build/bfx_carrier_spare/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc = ["constraints/bfx_carrier_spare.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfx_carrier_spare.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bfx_carrier_spare.mbist.sdc"]
