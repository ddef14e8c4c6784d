include = ["signoff/dph_top.limits.toml", "signoff/dph_top.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/flow/synth.v"
def = "build/eco/flow/9_eco.def"
gds = "build/eco/flow/9_eco.gds"

# the new runs catch a picker that keeps P[0] with DC_EXCLUDE set
[[fault]]
patch = "tests/cases/peak_dc_unzeroed.patch"
build = "make eco-source"
fails = "bench"

# DC exclusion's configuration bit
[[crossing]]
scheme = "qualified"
from = ["u_regs.dc_exclude_q"]
reason = "PEAK_CONTROL is configuration: static while ENABLE is set, and its clk_core copy loads only after the synchronised enable has risen"

# the released layout as the start
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_15607_", "_15608_", "_15756_", "_18051_", "_18052_", "_27341_", "_27342_", "_27691_", "rebuffer11151", "rebuffer11152", "rebuffer11153", "rebuffer6355", "rebuffer6443", "remap11634", "remap11636", "remap11655", "remap11656", "remap11657", "remap11676", "remap11677", "u_regs.dc_exclude_q$_DFFE_PP0P_", "u_sequencer.dc_exclude_q$_DFFE_PP0P_"]
reason = "the patch removes the 20 released gates and buffers that drive nothing once the peak picker's and the register file's changed inputs take their new logic, and adds the two PEAK_CONTROL registers to the presum and pclk clock trees"

# The ECO's size, from the patch (82 cells, 90 moved inputs, 20 cells removed): nothing released moves or changes
# size, and the added cells and rerouted nets stay within twice and five times the patch's cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
min = 20
max = 20

[[goal]]
figure = "cells_added"
max = 164

[[goal]]
figure = "nets_rerouted"
max = 410
