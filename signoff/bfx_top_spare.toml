# vinita-bfx top with spare cells, release 2.1: sign-off configuration

# The function is release 1.1's and the outline release 2.0's, so the
# patched sources and crossings are the ECO top's and the bumps the compact
# top's. The partition is the one with spare cells.
include = ["signoff/bfx_top.limits.toml", "signoff/bfx_top_compact.limits.toml",
           "signoff/bfx_top.common.toml", "signoff/bfx_top_spare.partition.toml",
           "signoff/bfx_top_compact.bumps.toml", "signoff/bfx_top_eco.crossings.toml"]
design  = "designs/bfx_top_spare.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/bfx_top_spare/synth.v"
def   = "build/bfx_top_spare/final.def"
gds   = "build/bfx_top_spare/final.gds"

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
