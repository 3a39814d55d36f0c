# vinita-bfx top level after ECO 1: sign-off configuration

# The frozen table lists every release cell that the ECO removed, so it is
# generated from the ECO's cell report, and make checks it against that.
include = ["signoff/bfx_top.limits.toml", "signoff/bfx_top.common.toml", "signoff/bfx_top.partition.toml", "signoff/bfx_top.modes.toml",
           "signoff/bfx_top.bumps.toml", "signoff/bfx_top_eco.crossings.toml",
           "signoff/bfx_top_eco.frozen.toml"]
design  = "eco/bfx_top_eco.json"

# ---------------------------------------------------------------- files

# The equivalence reference is the synthesis of the patched RTL.
[files]
synth = "build/bfx_top_eco/synth.v"
def   = "build/bfx_top_eco/final.def"
gds   = "build/bfx_top_eco/final.gds"

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_reload_cycles"      # 2,176 weight fields written back to back, then read back
max = 12500

[[goal]]
figure = "cells_added"              # 1,736 cells: the two units, their joins and repair buffers
max = 2000

[[goal]]
figure = "cells_moved"              # no cell of the release may move
max = 0
