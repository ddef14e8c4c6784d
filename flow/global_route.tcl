# Global route stage

source flow/settings.tcl
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
stage_hook parasitics

# Free the scan controls, which both modes hold constant, so that repair also keeps their nets within the slew limit
# that sign-off checks on them. Neither has a port delay in this mode, so no path through them is timed.
unset_case_analysis [get_ports {test_mode scan_en}]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Collect the trunk and branch nets, which the tool's own settings keep on met3 and met4 where it can, at the
# default width and spacing that the tree stage's estimate assumes. At double width and spacing the last trunk stage
# came out 0.11 ns slower than its estimate.
set trunk_nets [list [[[$block findInst u_gate_trunk.u_cell] findITerm GCLK] getNet]]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(trunk|branch|presum_root|presum_branch)_?\d*$} [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  lappend trunk_nets [$output getNet]
}
stage_hook trunk_routing
puts "route: [llength $trunk_nets] trunk and branch nets"

# Leave more room on the lower layers, which the cell pins and the macro channels crowd.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $flow_dir/5_congestion.rpt -allow_congestion

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the routes, keeping a quarter of the slew limit in hand for the extracted wires, then protect the long nets
# from antennas with half the ratio in hand, since the sign-off check reads long met4 nets up to a quarter over the
# router's own.
repair_design -slew_margin 25 -cap_margin 10
claim_region_cells
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
claim_region_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 50
claim_region_cells
detailed_placement
check_placement -verbose

# timing after repair
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/5_global_route_timing.rpt
report_checks -path_delay max -digits 3 -format full_clock_expanded >> $flow_dir/5_global_route_timing.rpt
report_checks -path_delay min -digits 3 -format full_clock_expanded >> $flow_dir/5_global_route_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $flow_dir/5_global_route.odb
write_def $flow_dir/5_global_route.def
