include = ["signoff/dph_top_100.limits.toml", "signoff/dph_top.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DPH_CORE_GRADE = "100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

# the runs with DC exclusion catch a picker that keeps P[0] with DC_EXCLUDE set
[[fault]]
patch = "tests/cases/peak_dc_unzeroed.patch"
fails = "bench"

# the bench's interrupt checks catch irq formed without its register
[[fault]]
patch = "tests/cases/irq_unregistered.patch"
fails = "bench"
