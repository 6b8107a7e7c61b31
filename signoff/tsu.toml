include = "signoff/tsu.limits.toml"
design = "design.json"

[files]
synth = "build/tsu/synth/tsu.v"
def = "build/tsu/final/tsu.def"
gds = "build/tsu/final/tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
