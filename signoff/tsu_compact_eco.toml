# Metal-only ECO on the compact part's released layout: the settings and
# limits of its release, the layout held to its base, and no cell added,
# moved or resized
include = ["signoff/tsu.limits.toml", "signoff/tsu-compact.limits.toml", "signoff/tsu.common.toml"]
name = "tsu-compact-eco"
design = "design_compact.json"

[vars]
base = "build/tsu_compact"
eco = "build/compact/metal-eco"

# A change of function names its resynthesized netlist as synth instead.
[files]
synth = "$base/synth/tsu.v"
def = "$eco/final/tsu.def"
gds = "$eco/final/tsu.gds"

[frozen]
start = "$base/final/tsu.def"
keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "a metal-only change rewires pins of placed cells and spares; the base layers, every cell, the clock tree and the supply-only layers stay as released"

# The change may use spares but adds, removes, moves or resizes no cell.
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

# Workload power of the compact part (plan, section Release 2.2)
[[goal]]
figure = "power_mw"
max = 62.0
