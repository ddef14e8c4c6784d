# Parasitics of a routed layout

set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(FLOW_DIR)/macros
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(RC_CORNER).calibre

# Read the routed layout
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach lef [glob $macro_dir/*.lef] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Extract with the kit's rules for this corner and write the SPEF
define_process_corner -ext_model_index 0 $::env(RC_CORNER)
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
