# Global placement stage

source flow/settings.tcl
read_db $flow_dir/1_floorplan.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
stage_hook parasitics

# Spread the cells once by wire length alone, to give the scan chains their order.
global_placement -density $place_density
source flow/scan_stitch.tcl

# Buffer the scan enable, resets and other wide nets before the timing-driven pass.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_max_fanout $flow_max_fanout [current_design]
estimate_parasitics -placement
repair_design

# timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Stop on an endpoint or port that no constraint reaches.
check_setup -verbose > $flow_dir/2_check_setup.rpt
set report [open $flow_dir/2_check_setup.rpt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} { error "check_setup: $gaps" }
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/2_global.odb
write_def $flow_dir/2_global.def
