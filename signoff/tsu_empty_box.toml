# Release 1.3: the empty-box cull, a change of function made in metal alone on
# release 1.2's layout. The design is the patched copy of the frozen RTL and
# its bench; the limits and shared settings are the release's.
include = ["signoff/tsu.limits.toml", "signoff/tsu.common.toml"]
name = "tsu-empty-box"
design = "$copy/design.json"

[vars]
base = "build/tsu"
eco = "build/empty-box"
copy = "build/eco"

[files]
synth = "$copy/synth/tsu.v"
def = "$eco/final/tsu.def"
gds = "$eco/final/tsu.gds"

[frozen]
start = "$base/final/tsu.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the change rewires pins of placed cells and spares in metal and vias, so the base layers, every cell, the clock tree and the supply-only layers stay as released; logic is not kept because the change of function gives rec_culled a new next-state function"

# The change uses spares but adds, removes, moves or resizes no cell.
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
