# Netlist of a layout

set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(FLOW_DIR)/macros

# Read the layout and write its cells and nets
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach lef [glob $macro_dir/*.lef] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST)"
