# Wimborne-DPH limits, 100 MHz speed grade

kind = "block"
kit = "sky130hd"

# ceiling at twice the planned 37,000 cells
cells = 74000

[limits]
ir_drop_pct = 3

# 8 mW for each active macro at 75 MHz, scaled to 100 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 10.7
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.7

# signals and clocks on met1 to met4
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# crossings bounded below the clk_core period
[timing]
max_delay_ns = 9.5

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample interface
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# stream interface
[[timing.port]]
name = ["axis_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# APB and interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# clocks, resets and scan in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# frame drain with 256 bins
[[goal]]
figure = "bench_frame_drain_cycles"
max = 4200

# outline at RTL freeze: the core at 45% starting utilisation of the frozen netlist's cells with scan flops
# (284,178 um2) and the nine macros (2,467,020 um2) is 6,113,773 um2; at 4:1 with a core margin of up to
# about 18 um on every side the die is at most 6,350,000 um2
[[goal]]
figure = "die_area_um2"
max = 6350000
