# Timing study path ends

# Write every setup path end below STUDY_SLACK at ss, with its cells, clocks, slack and whether a max delay bounds it.
set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(FLOW_DIR)/macros
foreach path [list $::env(LAYOUT_DEF) $::env(SPEF) $::env(STUDY_SDC)] {
  if {![file isfile $path]} { error "timing study: missing input $path" }
}
set bound $::env(STUDY_SLACK)

read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach lef [glob $macro_dir/*.lef] { read_lef $lef }
read_liberty $cell_root/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $macro_dir/*.lib] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
read_spef $::env(SPEF)

report_wns
report_tns

# A pin of the top has no hierarchy separator in its name.
proc pin_cell {pin} {
  if {[string first / [get_full_name $pin]] < 0} { return port }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

set ends [find_timing_paths -path_delay max -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1 \
  -sort_by_slack]
set out [open $::env(STUDY_OUT) w]
puts $out [join {endpoint end_cell startpoint start_cell launch capture slack bounded} \t]
foreach end $ends {
  set end_pin [get_property $end endpoint]
  set start_pin [get_property $end startpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set launch_name [expr {$launch eq "" ? "none" : [get_property $launch name]}]
  set capture_name [expr {$capture eq "" ? "none" : [get_property $capture name]}]
  set slack [get_property $end slack]
  # A path under set_max_delay is one whose capture clock differs from its launch clock, or that starts at a reset
  # input; the study reads the SDC's bounds in the same way.
  set bounded [expr {$launch_name ne $capture_name || [string match "rst_*" [get_full_name $start_pin]] \
    || [get_full_name $start_pin] eq "presetn"}]
  puts $out [join [list [get_full_name $end_pin] [pin_cell $end_pin] [get_full_name $start_pin] [pin_cell $start_pin] \
    $launch_name $capture_name [format %.3f $slack] $bounded] \t]
}
close $out
puts "timing study: [llength $ends] path ends below $bound ns written to $::env(STUDY_OUT)"
