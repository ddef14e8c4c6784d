# Placed layout picture

set flow_dir $::env(FLOW_DIR)
set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} { read_lef $flow_dir/macros/$name.lef }
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_placed"}]
read_def $flow_dir/$stage.def

# Draw at 2 um a pixel unless told otherwise
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$flow_dir/$stage.png"}]
save_image -resolution $resolution $picture
