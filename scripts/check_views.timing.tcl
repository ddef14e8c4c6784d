# Block netlist with its parasitics and one mode's constraints

set view_dir $::env(VIEW_DIR)
set check_dir $::env(CHECK_DIR)
set mode $::env(MODE)
set corners $::env(CORNERS)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# Read the kit's cells at each corner and the SRAMs' typical view, which stands in at every corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty -corner $corner $sram_lib_dir/${name}_TT_1p8V_25C.lib
  }
}

# Read the netlist and each corner's parasitics
read_verilog $view_dir/dph_top.v
link_design dph_top
puts "netlist instances [llength [get_cells *]]"
foreach corner $corners {
  read_spef -corner $corner $view_dir/dph_top.$corner.spef
}

# Read the constraints as for a routed layout, with port budgets against the clocks' mean arrival
set ::clock_tree_built 1
read_sdc $view_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst setup and hold at each corner
foreach corner $corners {
  foreach side {max min} {
    set ends [find_timing_paths -corner $corner -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      puts "slack $corner $side none"
      continue
    }
    set worst [lindex $ends 0]
    puts [format "slack %s %s %.3f %s" $corner $side [expr {[$worst slack] * 1e9}] [get_full_name [[$worst path] pin]]]
  }
  report_checks -corner $corner -path_delay min_max -format full > $check_dir/paths.$mode.$corner.rpt
}

# Sort the drivers without parasitics into those without a load and the rest
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  set is_port 0
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
    set is_port 1
  }
  if {![llength $driver]} {
    puts "unannotated $name unknown 0"
    continue
  }
  set net [expr {$is_port ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  puts "unannotated $name [expr {$loads ? "loaded" : "open"}] $loads"
}
puts "timing: done"
