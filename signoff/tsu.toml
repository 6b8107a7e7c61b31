include = ["signoff/tsu.limits.toml", "signoff/tsu.common.toml"]
design = "design.json"

[files]
synth = "build/tsu/synth/tsu.v"
def = "build/tsu/final/tsu.def"
gds = "build/tsu/final/tsu.gds"
