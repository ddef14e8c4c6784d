# Block netlist with supplies

set view_dir $::env(VIEW_DIR)
set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Read the netlist against the kit's cell and SRAM abstracts
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $sram_root/lef/$name.lef
}
read_verilog $view_dir/dph_top.pg.v
link_design dph_top

# Count the instances, the fill and tap cells among them, and the supply pins left open
set block [ord::get_db_block]
set physical 0
set open 0
foreach instance [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(fill|tapvpwrvgnd)_[0-9]+$} [[$instance getMaster] getName]]} { incr physical }
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
puts "supply instances [llength [$block getInsts]]"
puts "supply physical $physical"
puts "supply open $open"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  puts "supply $supply [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]"
}
puts "supply: done"
