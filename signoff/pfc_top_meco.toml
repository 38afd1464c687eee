# The counter change on the derivative's base, made in metal only: spare
# gates of the base are wired into the counters' next-state logic in
# build/meco.
include = ["signoff/pfc_top_meco.limits.toml", "signoff/pfc_top.common.toml", "signoff/pfc_top_rect.bumps.toml"]
design = "build/meco/pfc_top_meco.json"

[vars]
part = "build/pfc_part"
part_run = "pfc_part"
sdc = "constraints/pfc_top"

[files]
synth = "build/meco/synth/pfc_top.v"
def = "build/meco/final/pfc_top.def"
gds = "build/meco/final/pfc_top.gds"

# FROZEN
# The base's routed top is the start. The change may rewire M1 to M7 and the
# vias V1 to V6: the router redraws the whole wiring of every net that the
# patch touches, four of those nets (reset and event buffers) already run on
# M6 and M7, and each new V1 via carries its own M1 shape. M8, M9 and their
# vias carry the supply mesh alone and stay as they are.
[frozen]
start = "build/base/final/pfc_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the change is made in metal only on the base: spare gates already placed are wired in, no cell is added, removed, resized or moved, and the supply mesh layers stay as they are"

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The router takes only the patch's nets: its new nets, the release's nets
# whose pins it moves or adds to, and the tie nets of the spares it uses,
# which the stage lists in build/meco/patch/nets.txt.
[[goal]]
figure = "nets_rerouted"
max = 170
