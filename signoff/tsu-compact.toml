include = ["signoff/tsu.limits.toml", "signoff/tsu-compact.limits.toml", "signoff/tsu.common.toml"]
design = "design_compact.json"

[files]
synth = "build/tsu_compact/synth/tsu.v"
def = "build/tsu_compact/final/tsu.def"
gds = "build/tsu_compact/final/tsu.gds"

# Workload power of the compact part (plan, section Release 2.2): at TT,
# SRAMs from their typical view and the fixed estimate, as for the main part
[[goal]]
figure = "power_mw"
max = 62.0
