# vinita-bfx top, release 2.2: ECO 2 on release 2.1's routed top

# Release 2.1's top with a metal-only change, so the limits, partition,
# bumps and crossings are release 2.1's. The sources are release 1.1's
# with ECO 2's patch, and equivalence is with their synthesis.
include = ["signoff/bfx_top.limits.toml", "signoff/bfx_top_compact.limits.toml",
           "signoff/bfx_top.common.toml", "signoff/bfx_top_spare.partition.toml",
           "signoff/bfx_top_compact.bumps.toml", "signoff/bfx_top_eco.crossings.toml"]
design  = "designs/bfx_top_eco2.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/bfx_top_eco2/synth.v"
def   = "build/bfx_top_eco2/final.def"
gds   = "build/bfx_top_eco2/final.gds"

# ---------------------------------------------------------------- frozen

# Only wires and vias of M2 to M5 and V1 to V4 may change: the cells, fill,
# clock tree, pins and outline stay as signed off, and so do V5 and every
# layer above. M1 is not listed, because the command counts each V1 via as
# an M1 shape of its net, and every moved pin changes the net of the via on
# it. M1 has no wires of the changed nets, and the layer-by-layer comparison
# of the GDS holds its mask.
[frozen]
start  = "build/bfx_top_spare/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.2 is a metal-only change of release 2.1's top"

# ---------------------------------------------------------------- goals

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the change list: four decode nets that gain loads, three nets of the busy
# registers that lose them, and the output net of a buffer left open
[[goal]]
figure = "nets_rerouted"
max = 8

[[goal]]
figure = "bench_reload_cycles"
max = 12500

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
