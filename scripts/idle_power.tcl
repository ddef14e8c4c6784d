# Standard-cell power of one activity file, by class

set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(FLOW_DIR)/macros
set corner $::env(POWER_CORNER)
set cell_lib $cell_root/lib/sky130_fd_sc_hd__$corner.lib
set layout_def $::env(POWER_DEF)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set activity $::env(POWER_ACTIVITY)
set core_period $::env(POWER_PERIOD)
set least_annotated_pct 90.0

if {![file isfile $cell_lib]} { error "power: no Liberty for corner $corner ($cell_lib)" }
foreach path [concat $layout_def $spef $activity] {
  if {![file isfile $path]} { error "power: missing input $path" }
}
if {[llength [glob -nocomplain $macro_dir/*.lib]] == 0} { error "power: no macro views in $macro_dir" }

# corner views and the layout
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach lef [glob $macro_dir/*.lef] { read_lef $lef }
read_liberty $cell_lib
foreach lib [glob $macro_dir/*.lib] { read_liberty $lib }
read_def $layout_def
puts "power: cells at $corner, SRAM views typical only, so the figures that rest on the macro pins are estimates"

# Read the functional constraints of the speed grade whose clk_core period was simulated.
set grades {10.0 100 13.333 75}
set grade ""
dict for {period name} $grades {
  if {abs($period - $core_period) < 0.0005} { set grade $name }
}
if {$grade eq ""} { error "power: no speed grade has a clk_core period of $core_period ns ([dict keys $grades])" }
set ::env(DPH_CORE_GRADE) $grade
set power_period $core_period
read_sdc constraints/func.sdc
set core_period $power_period
set sdc_period [get_property [get_clocks clk_core] period]
if {abs($sdc_period - $core_period) > 0.0005} {
  error "power: clk_core has a period of $sdc_period ns in constraints/func.sdc, not $core_period ns"
}
puts "power: clk_core at $core_period ns"

# parasitics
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
  if {$name eq "clk_core"} { set core_density $density }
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

# Stop when the simulation ran clk_core at another period than the one timed here.
if {![info exists core_density]} { error "power: no clk_core activity in $activity" }
set simulated_period [expr {$core_density > 0 ? 2.0 / $core_density : 0.0}]
if {abs($simulated_period - $core_period) > 0.01 * $core_period} {
  error [format "power: clk_core toggles with a period of %.3f ns in %s, not %s ns" $simulated_period $activity \
    $core_period]
}
puts [format "power: clk_core simulated at %.3f ns" $simulated_period]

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

# Tell a macro as the timer's power groups do.
proc is_macro {inst} {
  expr {[get_property $inst is_macro] || [get_property $inst is_memory]}
}

# Walk a clock from its port through repeaters and clock gates as the timer sees the cells, and record each clock
# cell with its role, its nearest gate upstream and the clock cell that drives it. Repeaters are the cells that the
# Liberty gives as buffers or inverters, delay cells among them, and a gate is a cell whose clock input clocks no
# register of its own.
proc walk_clock {clock} {
  global clock_cells clock_order stray_loads
  set pending [list [list [get_nets $clock] "" ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gate driver
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $clock_cells $name]} continue
      set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
      if {[is_macro $inst]} {
        set role macro
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        set role repeater
      } elseif {[get_property $pin is_register_clock]} {
        set role register
      } elseif {[get_property $pin is_clock] && [llength $outputs]} {
        set role gate
      } else {
        if {[llength $outputs]} { lappend stray_loads [get_full_name $pin] }
        continue
      }
      dict set clock_cells $name [dict create role $role clock $clock gate $gate driver $driver]
      lappend clock_order $name
      if {$role ni {repeater gate}} continue
      foreach output $outputs {
        set output_net [get_nets -quiet -of_objects $output]
        if {![llength $output_net]} continue
        lappend pending [list $output_net [expr {$role eq "gate" ? $name : $gate}] $name]
      }
    }
  }
}

set clock_cells {}
set clock_order {}
set stray_loads {}
set block [ord::get_db_block]
foreach clock {clk_core clk_fab pclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "power: no clock port $clock in the layout" }
  walk_clock [[$bterm getNet] getName]
}
if {[llength $stray_loads]} {
  puts "power: the clocks also reach [llength $stray_loads] inputs of other cells, which stay in other logic, first\
    [lindex $stray_loads 0]"
}

# Mark each clk_core repeater that leads to a gate, and each gate that feeds other gates, from the sinks upward.
set leads_to_gate {}
set drives_sink {}
foreach name [lreverse $clock_order] {
  set cell [dict get $clock_cells $name]
  set driver [dict get $cell driver]
  if {$driver eq ""} continue
  set role [dict get $cell role]
  if {$role eq "gate" || ($role eq "repeater" && [dict exists $leads_to_gate $name])} { dict set leads_to_gate $driver 1 }
  if {$role in {register macro}} { dict set drives_sink $driver 1 }
}

# Sort the clock cells into classes, drivers ahead of their loads. Behind the gate that feeds other gates (the trunk
# gate), a repeater belongs to the trunk and branches while it leads to a gate or drives only repeaters. The first
# repeater that drives registers and leads to no gate (a feed) starts the gated leaves, with all of its tree. The
# presum gate's clones, and from release 2.0 its root stage u_cell_root with the buffers between
# it and the clones, make the presum class.
set class_of {}
set root_copies {}
foreach name $clock_order {
  set cell [dict get $clock_cells $name]
  dict with cell {}
  if {$clock ne "clk_core"} {
    dict set class_of $name $clock
    continue
  }
  if {$role eq "gate"} {
    if {$gate eq "" && [string match *.u_cell_root $name]} {
      dict set root_copies $name 1
      dict set class_of $name presum_gates
    } elseif {($gate eq "" && ![dict exists $leads_to_gate $name]) || [dict exists $root_copies $gate]} {
      dict set class_of $name presum_gates
    } else {
      dict set class_of $name gates
    }
  } elseif {$gate eq ""} {
    dict set class_of $name ungated
  } elseif {$role eq "repeater" && [dict exists $root_copies $gate]} {
    dict set class_of $name presum_gates
  } elseif {$role eq "repeater" && [dict exists $leads_to_gate $gate] && [dict get $class_of $driver] ne "gated_leaves"
            && ([dict exists $leads_to_gate $name] || ![dict exists $drives_sink $name])} {
    dict set class_of $name trunk
  } else {
    dict set class_of $name gated_leaves
  }
}

# Give the counts and some names of each class, so that the split can be judged.
set classes {trunk gates presum_gates gated_leaves ungated clk_fab pclk other}
foreach class $classes {
  foreach role {repeater gate register macro} { set count($class,$role) 0 }
  set examples($class) {}
}
dict for {name class} $class_of {
  set role [dict get $clock_cells $name role]
  incr count($class,$role)
  if {[llength $examples($class)] < 3 && $role in {repeater gate}} { lappend examples($class) $name }
}
set gated_registers 0
set core_registers 0
foreach class {trunk gates presum_gates gated_leaves ungated} {
  incr core_registers $count($class,register)
  if {$class ne "ungated"} { incr gated_registers $count($class,register) }
}
foreach class [lrange $classes 0 end-1] {
  puts [format "class %-13s %5d repeaters %4d gates %5d registers %2d macros, e.g. %s" $class $count($class,repeater) \
    $count($class,gate) $count($class,register) $count($class,macro) [join $examples($class) ", "]]
}
set all_registers [llength [lmap inst [all_registers] { if {[is_macro $inst]} continue; set inst }]]
set clocked [expr {$core_registers + $count(clk_fab,register) + $count(pclk,register)}]
puts "power: clock ports reach $clocked of $all_registers registers and latches,\
  $gated_registers of $core_registers clk_core registers behind a gate"

# Sum the timer's power of every standard cell by class. Macros stay apart, and cells without timing views (taps
# and fill) draw no power in the timer.
set scene [sta::cmd_scene]
foreach class $classes {
  set cell_count($class) 0
  foreach part {internal switching leakage} { set sum($class,$part) 0.0 }
}
set macro_count 0
set physical_count 0
foreach inst [get_cells *] {
  if {[is_macro $inst]} {
    incr macro_count
    continue
  }
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    incr physical_count
    continue
  }
  set name [get_full_name $inst]
  set class [expr {[dict exists $class_of $name] ? [dict get $class_of $name] : "other"}]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  incr cell_count($class)
  set sum($class,internal) [expr {$sum($class,internal) + $internal}]
  set sum($class,switching) [expr {$sum($class,switching) + $switching}]
  set sum($class,leakage) [expr {$sum($class,leakage) + $leakage}]
}

# Write the classes for the script that compares them.
set channel [open $::env(POWER_CLASSES) w]
puts $channel [join {class cells registers internal_w switching_w leakage_w} "\t"]
foreach class $classes {
  puts $channel [join [list $class $cell_count($class) $count($class,register) $sum($class,internal) \
    $sum($class,switching) $sum($class,leakage)] "\t"]
}
close $channel
puts "power: $macro_count macros and $physical_count cells without timing views left out of the classes,\
  which are in $::env(POWER_CLASSES)"
