# Hand-off views of one corner

set flow_dir $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set rc $::env(VIEW_RC)
set layout $::env(VIEW_LAYOUT)
set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_names {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# Load one corner only, so that each timing view holds that corner's delays
read_liberty $cell_root/lib/sky130_fd_sc_hd__$corner.lib
foreach name $macro_names { read_liberty $flow_dir/macros/$name.lib }
read_db $flow_dir/$layout.odb

# Read the constraints without the input drivers, which would count into every arc of the view
read_sdc $view_dir/func_views.sdc
set_propagated_clock [all_clocks]

# Extract with the kit's rules for this corner
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $view_dir/dph_top.$corner.spef

# Write the timing view
write_timing_model -library_name dph_top_$corner $view_dir/dph_top.$corner.lib

# Write the corner-free views once, from the slow corner's session
if {$rc eq "max"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dph_top.lef
  write_verilog $view_dir/dph_top.v
}
