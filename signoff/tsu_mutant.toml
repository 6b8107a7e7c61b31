# A patched copy of the design (scripts/eco_copy.py) against the release's
# limits and benches, for the mutants in tests/cases
include = ["signoff/tsu.limits.toml", "signoff/tsu.common.toml"]
name = "tsu-mutant"
design = "$copy/design.json"

[vars]
copy = "build/gates/copy"
