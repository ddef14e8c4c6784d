include = ["signoff/dph_top.limits.toml", "signoff/dph_top.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"
