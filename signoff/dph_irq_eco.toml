include = ["signoff/dph_top.limits.toml", "signoff/dph_top.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/flow/synth.v"
def = "build/eco/flow/8_irq_eco.def"
gds = "build/eco/flow/8_irq_eco.gds"

# the runs with DC exclusion catch a picker that keeps P[0] with DC_EXCLUDE set
[[fault]]
patch = "tests/cases/peak_dc_unzeroed.patch"
build = "make eco-source"
fails = "bench"

# the bench's interrupt checks catch irq formed without its register
[[fault]]
patch = "tests/cases/irq_unregistered.patch"
build = "make eco-source"
fails = "bench"

# Release 2.0's routed layout as the start: a metal-only change, which rewires spare cells and adds, removes, moves
# and resizes none
[frozen]
start = "build/flow/7_eco.def"
keep = ["base_layers", "pins", "outline"]
layers = ["via4", "met5"]
reason = "release 2.1 registers irq in a spare register and mux2 of the east end, and changes only wires and vias on met1 to met4, so that the supply layer above stays as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
