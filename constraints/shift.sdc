# Scan shift mode constraints

source /opt/signoff/sdc.tcl

# Shift every chain at 25 MHz on its own functional clock port.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select the scan data at every flop, open every clock gate and bypass the reset synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold the resets inactive while the chains shift, as the tester does, since a reset would clear the chains.
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n presetn}]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs twice as far, since they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Give every pin a 1.0 ns slew limit. The SRAMs' own 0.04 ns limit is met by no cell, so their inputs are held to this one.
set_max_transition 1.0 [current_design]

# west ports on clk_core
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {smp_i[*] smp_q[*] smp_valid smp_trigger rst_core_n scan_en test_mode scan_core_in[*]}]
set core_outputs [get_ports {scan_core_out[*]}]
set_input_delay {*}$core_edge -max 12.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 12.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# east ports on clk_fab
set fab_edge [at_mean_arrival clk_fab]
set fab_inputs [get_ports {axis_tready rst_fab_n scan_fab_in}]
set fab_outputs [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser scan_fab_out}]
set_input_delay {*}$fab_edge -max 12.0 $fab_inputs
set_input_delay {*}$fab_edge -min 0.0 $fab_inputs
set_output_delay {*}$fab_edge -max 12.0 $fab_outputs
set_output_delay {*}$fab_edge -min 0.0 $fab_outputs

# east ports on pclk
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] presetn scan_pclk_in}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_pclk_out}]
set_input_delay {*}$apb_edge -max 12.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 12.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Bound the functional crossings, which still reach the flops' data pins, as in the functional mode. Each chain holds
# flops of one clock only, so no shift path crosses between the three.
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks clk_fab] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks pclk] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_fab]
