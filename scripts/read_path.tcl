# Worst setup path into the presum macro's read registers

set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set flow_dir $::env(FLOW_DIR)
foreach path [list $::env(LAYOUT_DEF) $::env(SPEF)] {
  if {![file isfile $path]} { error "read path: missing input $path" }
}
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach lef [glob $flow_dir/macros/*.lef] { read_lef $lef }
read_liberty $cell_root/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $flow_dir/macros/*.lib] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Print the path with its nets, for the wire lengths.
set registers [get_pins -quiet {u_presum.stored_q*/D}]
if {[llength $registers] != 32} { error "read path: [llength $registers] read register inputs, not 32" }
report_checks -path_delay max -to $registers -format full -fields {fanout cap net} -digits 3
