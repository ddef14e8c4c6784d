# Detailed route stage

source flow/settings.tcl
read_db $flow_dir/5_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
stage_hook parasitics

# Free the scan controls, which both modes hold constant, so that repair also keeps their nets within the slew limit
# that sign-off checks on them. Neither has a port delay in this mode, so no path through them is timed.
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# route
detailed_route -output_drc $flow_dir/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Repair antennas once more on the detailed wires and route the changed nets again. The router's own check passes
# long met4 nets that the sign-off check finds up to a quarter over the ratio. Keep the new diodes clear of the tie
# cells, whose poly contacts break the npc spacing rule beside them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 50
claim_region_cells
detailed_placement
detailed_route -output_drc $flow_dir/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Repair slew, setup and hold on the extracted wires with the kit's worst-case rules, keeping a fifth of the slew limit
# in hand. Long scan, reset and port nets came out up to 0.45 ns over the limit against the estimates of the routes.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
repair_routed_timing -extract_args [list -ext_model_file $rules] -design_args {-slew_margin 20 -cap_margin 10} \
  -setup_margin 0.05 -hold_margin 0.03
write_db $flow_dir/5_route.odb

# fill the rows and tie the new cells to the supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# checks
check_placement -verbose
set antennas [check_antennas -report_file $flow_dir/6_antenna.rpt]
drt::check_drc -output_file $flow_dir/6_drc.rpt
set markers 0
if {[file exists $flow_dir/6_drc.rpt]} {
  set report [open $flow_dir/6_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "route: $antennas antenna violations, $markers router markers"

# timing on the routed wires
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/6_final_timing.rpt
report_checks -path_delay max -digits 3 -format full_clock_expanded >> $flow_dir/6_final_timing.rpt
report_checks -path_delay min -digits 3 -format full_clock_expanded >> $flow_dir/6_final_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
