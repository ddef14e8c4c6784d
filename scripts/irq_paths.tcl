# Timing through the spare cells that an ECO used

set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(FLOW_DIR)/macros
set corner $::env(PATH_CORNER)
foreach path [list $::env(LAYOUT_DEF) $::env(SPEF) $::env(USED_SPARES) $::env(PATH_SDC)] {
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
read_sdc $::env(PATH_SDC)
read_spef $::env(SPEF)

# on-chip variation as the clock report takes it
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Collect the output pins of the used spares and the registers among them.
set outputs {}
set registers {}
set file [open $::env(USED_SPARES)]
foreach line [split [string trim [read $file]] \n] {
  set inst [[ord::get_db_block] findInst [lindex [split $line \t] 0]]
  if {$inst eq "NULL"} { error "eco paths: no cell [lindex [split $line \t] 0]" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [get_pins [$iterm getName /]] }
  }
  if {[$inst findITerm SCD] ne "NULL"} { lappend registers $inst }
}
close $file
puts "eco paths: [llength $outputs] output pins of used spares at $corner with $::env(PATH_SDC)"

# worst paths through the used spares, and into each register's data and scan inputs
set path_delay [expr {[string match ss_* $corner] ? "max" : "min"}]
report_checks -path_delay $path_delay -through $outputs -digits 3 -fields {slew cap} -format full_clock_expanded
foreach inst $registers {
  foreach pin {D SCD} {
    report_checks -path_delay $path_delay -to [get_pins [$inst getName]/$pin] -digits 3 -format end
  }
  set clock_pin [get_pins [[$inst findITerm CLK] getName /]]
  puts [format "eco paths: clock arrival at %s %.3f ns, slew %.3f ns" [get_full_name $clock_pin] \
    [get_property $clock_pin arrival_max_rise] [get_property $clock_pin slew_max_rise]]
}
