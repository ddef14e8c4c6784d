# Detailed placement stage

source flow/settings.tcl
read_db $flow_dir/2_global.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
stage_hook parasitics

# repair and legalise
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_max_fanout $flow_max_fanout [current_design]
estimate_parasitics -placement
repair_design
claim_region_cells
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/3_placed_timing.rpt
report_checks -path_delay max -digits 3 >> $flow_dir/3_placed_timing.rpt
report_checks -path_delay min -digits 3 >> $flow_dir/3_placed_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $flow_dir/3_placed.odb
write_def $flow_dir/3_placed.def
write_verilog $flow_dir/3_placed.v
