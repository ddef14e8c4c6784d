# Timing through the cells that an ECO added

set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(FLOW_DIR)/macros
set corner $::env(PATH_CORNER)
foreach path [list $::env(LAYOUT_DEF) $::env(SPEF) $::env(RELEASED_CELLS)] {
  if {![file isfile $path]} { error "eco paths: missing input $path" }
}

# views of one corner and the layout
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach lef [glob $macro_dir/*.lef] { read_lef $lef }
read_liberty $cell_root/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $macro_dir/*.lib] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

# Collect the output pins of the added cells.
set file [open $::env(RELEASED_CELLS)]
set released {}
foreach name [split [string trim [read $file]] \n] { dict set released $name 1 }
close $file
set outputs {}
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $released [$inst getName]] || [string match *fill_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [get_pins [$iterm getName /]] }
  }
  if {[$inst findITerm SCD] ne "NULL"} { lappend registers $inst }
}
puts "eco paths: [llength $outputs] output pins of added cells at $corner"
if {![llength $outputs]} { error "eco paths: no added cell found" }

# worst paths through the added cells
set path_delay [expr {[string match ss_* $corner] ? "max" : "min"}]
report_checks -path_delay $path_delay -through $outputs -digits 3 -fields {slew cap} -format full_clock_expanded
foreach inst $registers {
  report_checks -path_delay $path_delay -to [get_pins [$inst getName]/D] -digits 3 -format end
  set clock_pin [get_pins [[$inst findITerm CLK] getName /]]
  puts [format "eco paths: clock arrival at %s %.3f ns" [get_full_name $clock_pin] \
    [get_property $clock_pin arrival_max_rise]]
}
