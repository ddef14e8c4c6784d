# Functional mode constraints

source /opt/signoff/sdc.tcl

# Time the 100 MHz grade unless DPH_CORE_GRADE names the 75 MHz grade, which the same layout replaces. The setup
# uncertainty is 3% of the clk_core period in either grade.
set clk_core_grade [expr {[info exists ::env(DPH_CORE_GRADE)] ? $::env(DPH_CORE_GRADE) : "100"}]
switch -- $clk_core_grade {
  100 { set clk_core_period 10.0; set clk_core_uncertainty 0.3 }
  75 { set clk_core_period 13.333; set clk_core_uncertainty 0.4 }
  default { error "func.sdc: DPH_CORE_GRADE is $clk_core_grade, not 100 or 75" }
}

# clocks
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup $clk_core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the scan controls off, so that every gate follows its enable and every flop its data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# sample interface
set core_edge [at_mean_arrival clk_core]
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid smp_trigger}]
set_input_delay {*}$core_edge -max 5.3 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs

# west scan ports, shifted only in the shift mode
set_input_delay {*}$core_edge -max 2.0 [get_ports {scan_core_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_core_in[*]}]
set_output_delay {*}$core_edge -max 2.0 [get_ports {scan_core_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_core_out[*]}]

# stream interface
set fab_edge [at_mean_arrival clk_fab]
set stream_inputs [get_ports axis_tready]
set stream_outputs [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser}]
set_input_delay {*}$fab_edge -max 10.0 $stream_inputs
set_input_delay {*}$fab_edge -min 0.0 $stream_inputs
set_output_delay {*}$fab_edge -max 10.0 $stream_outputs
set_output_delay {*}$fab_edge -min 0.0 $stream_outputs
set_input_delay {*}$fab_edge -max 2.0 [get_ports scan_fab_in]
set_input_delay {*}$fab_edge -min 0.0 [get_ports scan_fab_in]
set_output_delay {*}$fab_edge -max 2.0 [get_ports scan_fab_out]
set_output_delay {*}$fab_edge -min 0.0 [get_ports scan_fab_out]

# APB and interrupt
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_edge -max 18.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 18.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs
set_input_delay {*}$apb_edge -max 2.0 [get_ports scan_pclk_in]
set_input_delay {*}$apb_edge -min 0.0 [get_ports scan_pclk_in]
set_output_delay {*}$apb_edge -max 2.0 [get_ports scan_pclk_out]
set_output_delay {*}$apb_edge -min 0.0 [get_ports scan_pclk_out]

# Bound the resets, which are asserted asynchronously and released through a synchroniser in each domain. Each
# keeps its own clock so that it is not left unconstrained, and the bound replaces that clock's recovery budget.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$fab_edge 0.0 [get_ports rst_fab_n]
set_input_delay {*}$apb_edge 0.0 [get_ports presetn]
set reset_inputs [get_ports {rst_core_n rst_fab_n presetn}]
set_max_delay -ignore_clock_latency 9.5 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Bound the result FIFO's crossings below the clk_core period, so that a Gray pointer changes by one bit at each
# synchroniser and every word is stable before its pointer is seen. Hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Bound the enable, the configuration load and the event handshake in the same way. The configuration is static
# while it is loaded, the event counts are static while their request is high, and each request, acknowledge and
# flag passes a synchroniser.
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Bound the abandoned-frame handshake between the stream and the register file, whose request and acknowledge each
# pass a synchroniser.
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks clk_fab] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks pclk] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_fab]
