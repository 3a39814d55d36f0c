# vinita-bfx compact top, release 2.0: sign-off configuration

# The function is release 1.1's, so the design description, the patched
# sources and the crossings are those of the ECO top.
include = ["signoff/bfx_top.limits.toml", "signoff/bfx_top_compact.limits.toml",
           "signoff/bfx_top.common.toml", "signoff/bfx_top.partition.toml",
           "signoff/bfx_top_compact.bumps.toml", "signoff/bfx_top_eco.crossings.toml"]
design  = "designs/bfx_top_compact.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/bfx_top_compact/synth.v"
def   = "build/bfx_top_compact/final.def"
gds   = "build/bfx_top_compact/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc = ["constraints/bfx_top_compact.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfx_top_compact.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bfx_top_compact.mbist.sdc"]
