# Standard-cell power of one activity file

set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(FLOW_DIR)/macros
set layout_def $::env(POWER_DEF)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set activity $::env(POWER_ACTIVITY)
set least_annotated_pct 90.0

foreach path [concat $layout_def $spef $activity] {
  if {![file isfile $path]} { error "power: missing input $path" }
}
if {[llength [glob -nocomplain $macro_dir/*.lib]] == 0} { error "power: no macro views in $macro_dir" }

# typical corner views and the layout
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach lef [glob $macro_dir/*.lef] { read_lef $lef }
read_liberty $cell_root/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [glob $macro_dir/*.lib] { read_liberty $lib }
read_def $layout_def

# functional constraints and parasitics
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  puts "power: parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "power: parasitics estimated from the placement"
}

# Set each simulated net's toggle density and duty on its driver. The timer's own activity reader matches only
# instance pins, and the simulator records the nets of a flat netlist, so the nets are annotated here.
set inputs [lmap port [all_inputs] { get_full_name $port }]
set annotated 0
set unmatched 0
set channel [open $activity]
while {[gets $channel entry] >= 0} {
  lassign [split $entry "\t"] name density duty
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    incr unmatched
    continue
  }
  if {$name in $inputs} {
    set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
  } else {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} continue
    set_power_activity -pins $drivers -density $density -duty $duty
  }
  incr annotated
}
close $channel

# Stop when the activity leaves most driven nets of the layout unknown.
set driven 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drives [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drives }
  }
  if {$drives} { incr driven }
}
set annotated_pct [expr {$driven ? 100.0 * $annotated / $driven : 0.0}]
puts [format "power: %d of %d driven nets annotated (%.1f%%), %d simulated nets not in the layout" \
        $annotated $driven $annotated_pct $unmatched]
if {$annotated_pct < $least_annotated_pct} {
  error "power: only [format %.1f $annotated_pct]% of the driven nets have activity from $activity"
}

# Report the power groups and take the standard cells as the total less macros and pads.
report_power -digits 5 > $::env(POWER_REPORT)
set text [read [set channel [open $::env(POWER_REPORT)]]]
close $channel
puts $text
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "power: no $group line in the power report"
  }
  set power($group) $total
}
set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
puts [format "power: standard cells %.6e W, macros %.6e W, total %.6e W" $cells $power(Macro) $power(Total)]
puts [format "figure standard_cell_mw %.4f" [expr {$cells * 1e3}]]
