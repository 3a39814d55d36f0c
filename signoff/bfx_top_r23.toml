# vinita-bfx top, release 2.3: the top laid out again with the start hold
# and the queue flush order

# Release 2.1's outline, partition, bumps and crossings, with release 2.3's
# sources: release 2.2's with the two new RTL patches and their bench.
include = ["signoff/bfx_top.limits.toml", "signoff/bfx_top_compact.limits.toml",
           "signoff/bfx_top.common.toml", "signoff/bfx_top_spare.partition.toml",
           "signoff/bfx_top_compact.bumps.toml", "signoff/bfx_top_eco.crossings.toml"]
design  = "designs/bfx_top_r23.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/bfx_top_r23/synth.v"
def   = "build/bfx_top_r23/final.def"
gds   = "build/bfx_top_r23/final.gds"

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
