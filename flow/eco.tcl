# Routed timing repair

source flow/settings.tcl
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free the scan controls, which both modes hold constant, so that repair also keeps their nets within the slew limit
# that sign-off checks on them.
unset_case_analysis [get_ports {test_mode scan_en}]

# Time on the sign-off parasitics where a sign-off run has left them, else on the global routes.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spef_read 0
foreach {corner name} {slow slow fast fast} {
  set files [glob -nocomplain $spef_dir/*$name*.spef]
  if {$spef_dir ne "" && [llength $files]} {
    read_spef -corner $corner [lindex $files 0]
    incr spef_read
  }
}
if {!$spef_read} { estimate_parasitics -global_routing }
puts "eco: $spef_read corners timed on extracted parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns

# repair the last slew, setup and hold misses in place
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 50
detailed_placement
detailed_route -output_drc $flow_dir/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# fill and check
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/7_eco_antenna.rpt
drt::check_drc -output_file $flow_dir/7_eco_check_drc.rpt

# timing after the round
estimate_parasitics -global_routing
report_checks -path_delay max -digits 3 -format full_clock_expanded > $flow_dir/7_eco_timing.rpt
report_checks -path_delay min -digits 3 -format full_clock_expanded >> $flow_dir/7_eco_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
