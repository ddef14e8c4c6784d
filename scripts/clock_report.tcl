# Clock tree report

set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(FLOW_DIR)/macros
set layout_def $::env(CLOCK_DEF)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report_path $::env(CLOCK_REPORT)

# limits in ns
set core_insertion_limit 4.0
set core_skew_limit 0.7
set gate_spread_limit 0.25
set side_insertion_limit 3.0
set side_skew_limit 0.5
set gated_share_limit 90.0

# Refuse to start on missing inputs, so that nothing is reported from a partial design.
foreach path [concat $layout_def $spef [glob -nocomplain $macro_dir/*.lef $macro_dir/*.lib]] {
  if {![file isfile $path]} { error "clock report: missing input $path" }
}
if {[llength [glob -nocomplain $macro_dir/*.lib]] == 0} { error "clock report: no macro views in $macro_dir" }

# slow corner views and the layout
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach lef [glob $macro_dir/*.lef] { read_lef $lef }
read_liberty $cell_root/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $macro_dir/*.lib] { read_liberty $lib }
read_def $layout_def
set block [ord::get_db_block]

# Count the signal nets with two or more pins that carry routed wires.
set routable 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr routable
  if {[$net getWire] ne "NULL"} { incr routed }
}
set routed_pct [expr {$routable ? 100.0 * $routed / $routable : 0.0}]
puts [format "clock report: %d of %d signal nets routed (%.1f%%)" $routed $routable $routed_pct]

# Take extracted parasitics only with a routed layout, else estimate them from the placement and say so.
if {$spef ne ""} {
  if {$routed_pct < 99.0} {
    error "clock report: refused, $layout_def is not routed, so no routed figure can come from it with $spef"
  }
  set stage "routed, extracted parasitics"
} else {
  set stage "placed estimate, parasitics from placement, not a routed figure"
}

# functional constraints with the 5% late derate, with port delays from the built tree on a routed layout
if {$spef ne ""} { set ::clock_tree_built 1 }
read_sdc constraints/func.sdc
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max
puts "clock report: $stage"

# Name the region that a clock gate instance feeds, or give the instance for a gate inside a unit.
proc region_of_gate {name} {
  if {![regexp {^u_gate_(\w+)\.u_cell(_\d+|_root)?$} $name -> region]} { return [regsub {\.u_cell(_\d+)?$} $name ""] }
  if {$region eq "trunk"} { return "trunk-only" }
  return [string map {bank_ bank} $region]
}

# Walk one clock net down through buffers, inverters and gates, and file every clock pin under its region.
set buffer_pattern {^sky130_fd_sc_hd__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$}
proc walk {net region} {
  global buffer_pattern sinks gates other_loads
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match *__diode_* $master]} continue
    if {[string match *dlclkp* $master]} {
      lappend gates [list $pin_name $region]
      walk [[$inst findITerm GCLK] getNet] [region_of_gate [$inst getName]]
    } elseif {[regexp $buffer_pattern $master]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} { set output [$inst findITerm Y] }
      walk [$output getNet] $region
    } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] in {CLK CLK_N}} {
      lappend sinks [list $pin_name $region [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]]
    } else {
      lappend other_loads $pin_name
    }
  }
}

# Late and early arrival of the clock's rising edge at a pin in ns. Behind an odd number of inverters that edge
# falls, and the pin's rising edge comes from the clock's falling one half a period later.
proc arrival {pin_name min_max} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
    if {$path ne "NULL"} { lappend times [expr {[$path arrival] * 1e9}] }
  }
  if {![llength $times]} { error "clock report: no clock arrives at $pin_name" }
  return [tcl::mathfunc::min {*}$times]
}

# Spread of late arrivals over a list of pins.
proc spread {pins} {
  set late [lmap pin $pins { arrival $pin max }]
  list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]
}

set report [open $report_path w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}
set failures {}
proc judge {name value limit} {
  global failures
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  line [format "figure %-28s %8.3f ns  limit %5.2f  %s" $name $value $limit $verdict]
  if {$verdict ne "pass"} { lappend failures "$name [format %.3f $value] over $limit" }
}

line "Clock report of $layout_def"
line "stage: $stage"
line "corner: ss 100C 1.60V, late derate 1.05, early 0.95, propagated clocks"
line ""

# clk_core by region
set sinks {}
set gates {}
set other_loads {}
walk [[$block findBTerm clk_core] getNet] free-running
line "late arrivals at the clock pins of registers and macros"
line [format "%-14s %8s %8s %10s %10s %8s" region registers macros "first ns" "last ns" "skew ns"]
set regions [lsort -unique [lmap sink $sinks { lindex $sink 1 }]]
set core_pins {}
set region_registers {}
foreach region $regions {
  set pins {}
  set registers 0
  set macros 0
  foreach sink $sinks {
    lassign $sink pin sink_region kind
    if {$sink_region ne $region} continue
    lappend pins $pin
    if {$kind eq "macro"} { incr macros } else { incr registers }
  }
  lassign [spread $pins] first last
  dict set region_registers $region $registers
  lappend core_pins {*}$pins
  line [format "%-14s %8d %8d %10.3f %10.3f %8.3f" $region $registers $macros $first $last [expr {$last - $first}]]
}
# A register or SRAM clock pin that the clock reaches through an odd number of inverters captures on the falling edge:
# its rising edge then arrives later than its falling one.
set inverted {}
foreach pin $core_pins {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set rise [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set fall [sta::vertex_worst_arrival_path_rf $vertex fall max]
  if {$rise eq "NULL" || ($fall ne "NULL" && [$rise arrival] > [$fall arrival])} { lappend inverted $pin }
}
line [format "clk_core sinks on the falling edge: %d" [llength $inverted]]
if {[llength $inverted]} { lappend failures "[llength $inverted] clk_core sinks on the falling edge, first [lindex $inverted 0]" }
if {[llength $other_loads]} {
  line "clk_core also reaches [llength $other_loads] pins that are no clock pin, first [lindex $other_loads 0]"
  lappend failures "clk_core reaches [llength $other_loads] pins that are no clock pin"
}
lassign [spread $core_pins] core_first core_last
line ""
judge clk_core_insertion $core_last $core_insertion_limit
judge clk_core_skew [expr {$core_last - $core_first}] $core_skew_limit

# Arrivals at the regional gates, which the trunk gate feeds, and at the presum gate's clones. The trunk gate and the
# presum gate's root stage stand ahead of them at the root and count in the insertion only.
set gate_pins {}
foreach gate $gates {
  lassign $gate pin
  if {[string match u_gate_trunk.* $pin] || [string match *.u_cell_root/* $pin]} continue
  lappend gate_pins $pin
}
if {[llength $gate_pins] < 2} { error "clock report: [llength $gate_pins] regional gates found on clk_core" }
set gate_early {}
set gate_late {}
foreach pin $gate_pins {
  dict set gate_late $pin [arrival $pin max]
  dict set gate_early $pin [arrival $pin min]
}
line ""
line [format "%-14s %6s %10s %10s" "gate clones" count "first ns" "last ns"]
set gate_regions {}
foreach gate $gates {
  lassign $gate pin
  if {[dict exists $gate_late $pin]} { dict lappend gate_regions [region_of_gate [lindex [split $pin /] 0]] $pin }
}
foreach region [lsort [dict keys $gate_regions]] {
  set times [lmap pin [dict get $gate_regions $region] { dict get $gate_late $pin }]
  line [format "%-14s %6d %10.3f %10.3f" $region [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach pin $gate_pins {
  puts $report [format "gate clock pin %-30s early %.3f late %.3f" $pin [dict get $gate_early $pin] [dict get $gate_late $pin]]
}
set gate_first [tcl::mathfunc::min {*}[dict values $gate_late]]
set gate_last [tcl::mathfunc::max {*}[dict values $gate_late]]
judge regional_gate_spread [expr {$gate_last - $gate_first}] $gate_spread_limit
set window [expr {$gate_last - [tcl::mathfunc::min {*}[dict values $gate_early]]}]
line [format "figure %-28s %8.3f ns  (late at one gate against early at another)" regional_gate_window $window]

# Trace the clock path of the latest sink back to the port, and give each cell on it with its delay.
proc trace_back {pin_name} {
  set stages {}
  set inst_name [lindex [split $pin_name /] 0]
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm [lindex [split $pin_name /] 1]]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set output "[$inst getName]/[[$driver getMTerm] getName]"
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    lappend stages [list [$inst getName] [[$inst getMaster] getName] [arrival [$input getName /] max] [arrival $output max]]
    set iterm $input
  }
  lreverse $stages
}
# Give the trunk stage by stage, and the arrivals at each level of the fan-out below it, by the flow's cell names.
line ""
line [format "%-30s %10s %10s" "trunk stage input" "at ns" "stage ns"]
set previous [arrival u_gate_trunk.u_cell/CLK max]
line [format "%-30s %10.3f" "u_gate_trunk.u_cell/CLK" $previous]
set stage 1
while {[$block findInst clock_trunk_$stage] ne "NULL"} {
  set time [arrival clock_trunk_$stage/A max]
  line [format "%-30s %10.3f %10.3f" clock_trunk_$stage/A $time [expr {$time - $previous}]]
  set previous $time
  incr stage
}
set levels {split {^clock_free_split$} branch {^clock_(branch_\d+|presum_root)$} leaf {^clock_(leaf_\d+_\d+|presum_leaf_\d+|free_branch)$}}
line [format "%-30s %10s %10s %10s %10s %6s" level "in first" "in last" "out first" "out last" cells]
foreach {level pattern} $levels {
  set inputs {}
  set outputs {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lappend inputs [arrival [$inst getName]/A max]
    lappend outputs [arrival [$inst getName]/[expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}] max]
  }
  if {![llength $inputs]} continue
  line [format "%-30s %10.3f %10.3f %10.3f %10.3f %6d" $level [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs] \
    [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] [llength $inputs]]
}
foreach inst [$block getInsts] {
  if {![string match *.u_cell_root [$inst getName]]} continue
  set input [arrival [$inst getName]/CLK max]
  set output [arrival [$inst getName]/GCLK max]
  line [format "%-30s %10.3f %10.3f %10.3f %10.3f %6d" "root gate [$inst getName]" $input $input $output $output 1]
}

# Trace the latest sink of all, and the latest behind the trunk gate.
set ranked [lsort -real -decreasing -index 1 [lmap sink $sinks { list [lindex $sink 0] [arrival [lindex $sink 0] max] [lindex $sink 1] }]]
set trunk_fed [lsearch -inline -not -regexp -index 2 $ranked {^(presum|free-running)$}]
foreach {label latest_pin} [list "the latest clk_core sink" [lindex $ranked 0 0] "the latest sink behind the trunk gate" \
    [lindex $trunk_fed 0]] {
  line ""
  line "clock path of $label, $latest_pin"
  line [format "%-34s %-20s %9s %9s %9s" cell master "in ns" "out ns" "stage ns"]
  set previous 0.0
  foreach stage [trace_back $latest_pin] {
    lassign $stage name master input time
    line [format "%-34s %-20s %9.3f %9.3f %9.3f" $name [string map {sky130_fd_sc_hd__ ""} $master] $input $time \
      [expr {$time - $previous}]]
    set previous $time
  }
  set time [arrival $latest_pin max]
  line [format "%-34s %-20s %9.3f %9s %9.3f" $latest_pin sink $time "" [expr {$time - $previous}]]
}

# share of clk_core registers behind a regional gate
set total 0
set free 0
set trunk 0
dict for {region count} $region_registers {
  incr total $count
  if {$region eq "free-running"} { incr free $count }
  if {$region eq "trunk-only"} { incr trunk $count }
}
set share [expr {100.0 * ($total - $free - $trunk) / $total}]
set any_gate [expr {100.0 * ($total - $free) / $total}]
line ""
line [format "clk_core registers: %d, free-running %d, behind the trunk gate alone %d" $total $free $trunk]
line [format "figure %-28s %8.1f %%   (behind any gate %.1f%%)  limit %.0f  %s" regional_gate_share $share $any_gate \
        $gated_share_limit [expr {$share >= $gated_share_limit ? "pass" : "FAIL"}]]
if {$share < $gated_share_limit} { lappend failures "regional gate share [format %.1f $share]% under $gated_share_limit%" }

# pclk and clk_fab
foreach clock {pclk clk_fab} {
  set sinks {}
  set gates {}
  set other_loads {}
  walk [[$block findBTerm $clock] getNet] $clock
  set pins [lmap sink $sinks { lindex $sink 0 }]
  if {![llength $pins]} { error "clock report: $clock reaches no register" }
  lassign [spread $pins] first last
  line ""
  set gated [llength [lmap sink $sinks { if {[lindex $sink 1] eq $clock} continue; set sink }]]
  line [format "%s: %d sinks, %d of them behind a gate" $clock [llength $pins] $gated]
  judge ${clock}_insertion $last $side_insertion_limit
  judge ${clock}_skew [expr {$last - $first}] $side_skew_limit

  # Trace the earliest and the latest sink of the clock, stage by stage.
  set ranked [lsort -real -index 1 [lmap pin $pins { list $pin [arrival $pin max] }]]
  foreach {label pin} [list earliest [lindex $ranked 0 0] latest [lindex $ranked end 0]] {
    line "$clock stages to the $label sink, $pin"
    line [format "  %-34s %-20s %9s %9s %9s" cell master "in ns" "out ns" "stage ns"]
    set previous 0.0
    foreach stage [trace_back $pin] {
      lassign $stage name master input time
      line [format "  %-34s %-20s %9.3f %9.3f %9.3f" $name [string map {sky130_fd_sc_hd__ ""} $master] $input $time \
        [expr {$time - $previous}]]
      set previous $time
    }
    set time [arrival $pin max]
    line [format "  %-34s %-20s %9.3f %9s %9.3f" sink [lindex [split $pin /] end] $time "" [expr {$time - $previous}]]
  }
}

# verdict
line ""
foreach failure $failures { line "failure: $failure" }
line [expr {[llength $failures] ? "FAIL" : "PASS"} ]
close $report
if {[llength $failures]} { exit 1 }
