# Synthesis of dph_top

array set option $argv
set out $option(-out)
set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count $option(-threads)

# libraries, slow corner first
read_liberty $cell_root/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $option(-macro_libs) { read_liberty $view }
read_lef -tech $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach view $option(-macro_lefs) { read_lef $view }
# Leave out and2_0, whose poly-cut shape lies within the npc.2 spacing of an abutting o21ai_0 or and2_0 on the
# left, which the layout decks flag and the router does not see.
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# Keep every register of the text under its own name and polarity, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# design
read_rtl -top dph_top -parameter DOPPLER_CMULT=$option(-cmult) {*}$option(-rtl)
link_design
read_sdc -read_dir /opt/signoff $option(-sdc)

# Keep the instantiated clock gates, whose enables can be constant in some builds.
set_dont_touch [get_cells *u_gate_*.u_cell]

# build
synthesize -stages $out/stages
report_results
write_netlist $out/synth.v

# reports
report_cell_usage > $out/synth_cells.rpt
write_cell_counts -netlist $out/synth.v -top dph_top -macro_lib [join $option(-macro_libs)] $out/synth_counts.txt
report_wns > $out/synth_timing.rpt
report_tns >> $out/synth_timing.rpt
report_estimate -path_count 4 > $out/synth_estimate.txt

# reference for the equivalence check
write_reference $out/reference.v
