include = ["signoff/tsu.limits.toml", "signoff/tsu.common.toml"]
design = "design.json"

[files]
synth = "build/tsu/synth/tsu.v"
def = "build/tsu/final/tsu.def"
gds = "build/tsu/final/tsu.gds"

# Workload power of the 1.25 GHz part at lower power (plan, section Release
# 2.1): at TT, SRAMs from their typical view and the fixed estimate
[[goal]]
figure = "power_mw"
max = 62.0
