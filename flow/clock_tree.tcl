# Clock tree stage

source flow/settings.tcl
read_db $flow_dir/3_placed.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set dbu [$block getDefUnits]

# clock cells
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set branch_cell sky130_fd_sc_hd__clkbuf_16
set feed_cell sky130_fd_sc_hd__clkbuf_4
set spine_step 3000.0
set regional_gates {u_gate_bank_0 u_gate_bank_1 u_gate_bank_2 u_gate_bank_3 u_gate_bank_4 u_gate_bank_5 u_gate_bank_6
  u_gate_bank_7 u_gate_window u_gate_fft_a u_gate_fft_b u_gate_peak u_gate_fifo}

# Return the centre of an instance in microns.
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Return the loads of a net as iterms, its driver left out.
proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# Insert one clock cell in front of the given load pins at a point, in the placement region that holds the point,
# and return it.
proc clock_cell {master name x y pins} {
  set names [lmap iterm $pins { get_full_name [get_pins [$iterm getName /]] }]
  set inst [insert_buffer -buffer_cell $master -load_pins [get_pins $names] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
  set inst [$::block findInst [get_full_name $inst]]
  lappend ::clock_cells $inst
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $::dbu >= [$box xMin] && $x * $::dbu < [$box xMax] && $y * $::dbu >= [$box yMin] && $y * $::dbu < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  return $inst
}

proc output_net {inst} { [$inst findITerm X] getNet }
proc input_pin {inst} { $inst findITerm A }
set clock_cells {}

# Move each gate and its enable register to the middle of the registers that it clocks. The placer spreads a
# region away from the site that the floorplan gave its gate, and a gate far from its registers lengthens its local tree.
# The bank gates stay in the gaps beside their macros, since the middle of their registers lies over the macro.
foreach name [concat $regional_gates u_gate_presum u_gate_fab] {
  if {[string match u_gate_bank_* $name]} continue
  set gate [$block findInst $name.u_cell]
  set enable [$block findInst [get_full_name [get_cells $name.enable_q*]]]
  set xs {}
  set ys {}
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $gate setPlacementStatus PLACED
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $enable setPlacementStatus PLACED
  $enable setLocation [expr {round(($x - 6.0) * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "clock: %s moved to %.0f %.0f beside its %d registers" $name $x $y [llength $xs]]
}

# Build the core reset tree once the enable registers beside the gates have their places.
source flow/reset_tree.tcl

# Put a buffer on every data port, so that no port meets logic directly.
buffer_ports -inputs -outputs

# Buffer the scan controls by hand beside their pins, since buffer_ports skips inputs under case analysis and both
# switch in the shift mode.
foreach port {scan_en test_mode} {
  set pin_box [[$block findBTerm $port] getBBox]
  insert_buffer -net [get_nets $port] -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name input_$port -net_name ${port}_buffered \
    -location [list [expr {[$pin_box xMin] / $dbu + 8}] [expr {[$pin_box yMin] / $dbu}]]
}

# Keep the nets between the data ports and their buffers as they are. Repair otherwise buffers a port net again
# far from its pin, and the long wire from the pin breaks the slew limit and the antenna rule.
set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk_core pclk clk_fab}} continue
  lappend port_nets [get_nets -of_objects $port]
}
set_dont_touch $port_nets
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Sort the sinks of the root and of the trunk: gate clock pins on one side, registers on the other.
set root_net [$block findNet clk_core]
set trunk_gate [$block findInst u_gate_trunk.u_cell]
set presum_gate [$block findInst u_gate_presum.u_cell]
set trunk_net [[$trunk_gate findITerm GCLK] getNet]
set free_pins {}
foreach iterm [net_loads $root_net] {
  if {[$iterm getInst] ni [list $trunk_gate $presum_gate]} { lappend free_pins $iterm }
}
set gate_pins {}
set trunk_only_pins {}
foreach iterm [net_loads $trunk_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
    lappend gate_pins $iterm
  } else {
    lappend trunk_only_pins $iterm
  }
}
puts "clock: [llength $free_pins] free-running sinks, [llength $gate_pins] regional gates, [llength $trunk_only_pins] trunk-only sinks"

# Split the root beside the pin: the trunk gate stays on the port's net, the rest goes behind one root buffer.
lassign [inst_centre $trunk_gate] root_x root_y
set free_root [clock_cell $feed_cell clock_free_root [expr {$root_x + 10}] $root_y \
  [concat $free_pins [list [$presum_gate findITerm CLK]]]]

# Feed the presum gate from the free-running root through its own cell, where its padding will go.
lassign [inst_centre $presum_gate] x y
set presum_feed [clock_cell $feed_cell clock_presum_feed [expr {$x - 10}] $y [list [$presum_gate findITerm CLK]]]

# Hang the free-running registers behind one cell of their own, where their padding will go.
set free_feed [clock_cell $feed_cell clock_free_feed [expr {$root_x + 20}] $root_y $free_pins]

# Group the gates by halving them by their places until a group spans at most one branch.
proc group_gates {pins} {
  set places [lmap iterm $pins { concat [inst_centre [$iterm getInst]] [list $iterm] }]
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set x_mid [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y_mid [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  if {$span <= $::branch_span} { return [list [list $x_mid $y_mid $pins]] }
  set west [lmap place $places { if {[lindex $place 0] > $x_mid} continue; lindex $place 2 }]
  set east [lmap place $places { if {[lindex $place 0] <= $x_mid} continue; lindex $place 2 }]
  concat [group_gates $west] [group_gates $east]
}
set branch_span 800.0
set centre_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
set groups [group_gates $gate_pins]

# Drive each group from a branch buffer at its middle on the centre line, and every branch from the hub.
set trunk_nets {}
set branch_pins {}
set index 0
foreach group $groups {
  lassign $group x y pins
  set inst [clock_cell $branch_cell clock_branch_[incr index] $x $centre_y $pins]
  lappend trunk_nets [output_net $inst]
  lappend branch_pins [input_pin $inst]
  puts [format "clock: branch %d at %.0f drives %s" $index $x [lmap iterm $pins { string map {.u_cell ""} [[$iterm getInst] getName] }]]
}
set xs [lmap group $groups { lindex $group 0 }]
set hub_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

# Split the hub into a west and an east driver, so that no cell at the hub drives more than half the branch wire.
set half_pins {}
foreach side {west east} sign {-1 1} {
  set pins [lmap pin $branch_pins group $groups { if {($sign < 0) != ([lindex $group 0] < $hub_x)} continue; set pin }]
  if {![llength $pins]} continue
  set inst [clock_cell $trunk_cell clock_hub_$side [expr {$hub_x + $sign * 10}] $centre_y $pins]
  lappend trunk_nets [output_net $inst]
  lappend half_pins [input_pin $inst]
}
puts [format "clock: trunk hub at %.0f %.0f" $hub_x $centre_y]

# Run the trunk from the gate straight to the two hub drivers, the first buffer beside the gate and the rest a step
# apart. A cell at the hub that only split the wire cost a whole stage of insertion.
set stages [expr {max(1, int(ceil(($hub_x - $root_x) / $spine_step)))}]
set next_pins $half_pins
for {set index $stages} {$index >= 1} {incr index -1} {
  set x [expr {$root_x + 10 + ($index - 1) * ($hub_x - $root_x) / $stages}]
  set inst [clock_cell $trunk_cell clock_spine_$index $x $centre_y $next_pins]
  lappend trunk_nets [output_net $inst]
  set next_pins [list [input_pin $inst]]
}
lappend trunk_nets $trunk_net

# Tap the trunk-only registers from the nearest spine or branch cell, each group behind a feed of its own where its
# padding will go. One tree along the whole strip would reach every register late.
set taps [lmap net $trunk_nets { if {$net eq $trunk_net} continue; set net }]
set tap_groups {}
foreach iterm $trunk_only_pins {
  lassign [inst_centre [$iterm getInst]] x y
  set best ""
  set best_distance 1e9
  foreach net $taps {
    set driver [lindex [lmap pin [$net getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
    lassign [inst_centre [$driver getInst]] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  dict lappend tap_groups $best $iterm
}
set trunk_only_feeds {}
set index 0
dict for {net pins} $tap_groups {
  set xs [lmap iterm $pins { lindex [inst_centre [$iterm getInst]] 0 }]
  set ys [lmap iterm $pins { lindex [inst_centre [$iterm getInst]] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set feed [clock_cell $branch_cell clock_trunk_only_feed_[incr index] $x $y $pins]
  set feed_pin [input_pin $feed]
  $feed_pin disconnect
  $feed_pin connect $net
  lappend trunk_only_feeds $feed
  puts [format "clock: trunk-only feed %d at %.0f %.0f taps %s for %d registers" $index $x $y [$net getName] [llength $pins]]
}

# Split each bank's tree into a write side in its outer channel, with the macro's write clock, and a read side in the
# centre channel, each behind a feed of its own beside the gate, so that the gate drives no long wire. One tree round
# the macro reached its far side late, and every other tree was padded to it.
set bank_feeds {}
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  if {![string match u_gate_bank_* [$gate getName]]} continue
  set bank [string map {u_gate_ u_ .u_cell ""} [$gate getName]]
  set sides {}
  foreach load [net_loads [[$gate findITerm GCLK] getNet]] {
    set write [expr {[string match $bank.write_* [[$load getInst] getName]] || [[$load getMTerm] getName] eq "clk0"}]
    dict lappend sides [expr {$write ? "write" : "read"}] $load
  }
  lassign [inst_centre $gate] x y
  dict for {side pins} $sides {
    lappend bank_feeds [clock_cell $branch_cell clock_${bank}_${side}_feed $x $y $pins]
    puts [format "clock: %s %s feed at %.0f %.0f for %d sinks" $bank $side $x $y [llength $pins]]
  }
}

# legalise the new cells
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus FIRM }

# Return the latest arrival at a pin at the slow corner, with the late derate.
proc arrival {iterm} {
  get_property [get_pins [$iterm getName /]] arrival_max_rise
}

# Pad a pin with delay cells, the longest that fits first, until it comes within half the shortest of the target.
proc pad_pin {iterm target name} {
  set count 0
  estimate_parasitics -placement
  while {$count < 12} {
    set late [expr {$target - [arrival $iterm]}]
    set master ""
    foreach {cell step} $::delay_steps {
      if {$late > 0.7 * $step} { set master $cell; break }
    }
    if {$master eq ""} break
    lassign [inst_centre [$iterm getInst]] x y
    clock_cell $master ${name}_pad[incr count] $x $y [list $iterm]
    estimate_parasitics -placement
  }
  return $count
}

# Time the clocks through the new cells, and pad with these cells and their delays at the slow corner.
set_propagated_clock [all_clocks]
set delay_steps {sky130_fd_sc_hd__clkdlybuf4s50_1 0.9 sky130_fd_sc_hd__clkbuf_2 0.25 sky130_fd_sc_hd__clkbuf_1 0.12}

# Balance the gates: pad each gate clock pin up to 0.15 ns short of the latest one, the presum gate included. The
# estimate reads the gates fed over long trunk wires 0.25 to 0.3 ns later than extraction, and those behind padding
# cells only 0.1 ns later, so padding up to the latest pushed the padded gates past the others once routed.
estimate_parasitics -placement
set gate_arrivals {}
foreach iterm $gate_pins { dict set gate_arrivals $iterm [arrival $iterm] }
set target [expr {[tcl::mathfunc::max {*}[dict values $gate_arrivals]] - 0.15}]
puts [format "clock: gate arrivals %.3f to %.3f ns before padding" [tcl::mathfunc::min {*}[dict values $gate_arrivals]] $target]
foreach iterm [concat $gate_pins [list [$presum_gate findITerm CLK]]] {
  set name [string map {.u_cell ""} [[$iterm getInst] getName]]
  pad_pin $iterm $target clock_$name
}
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst $clock_cells { get_cells [$inst getName] }]
estimate_parasitics -placement
foreach iterm [concat $gate_pins [list [$presum_gate findITerm CLK]]] {
  puts [format "clock: %-16s clock pin at %.3f ns" [string map {.u_cell ""} [[$iterm getInst] getName]] [arrival $iterm]]
}

# Put the registers that pclk and clk_fab reach directly behind a feed of their own, beside their gates, where their
# padding will go, and drive the feed and the gates from a root cell beside the pin. Without it the port's weak driver
# meets the wire to the first cell of the tree.
set other_groups {}
set other_roots {}
foreach clock {pclk clk_fab} {
  set net [$block findNet $clock]
  set direct {}
  set gated {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
      lappend gated [[$inst findITerm GCLK] getNet]
    } else {
      lappend direct $iterm
    }
  }
  lassign [inst_centre [[lindex $direct 0] getInst]] x y
  set feed [clock_cell $feed_cell clock_${clock}_feed $x $y $direct]
  dict set other_groups $clock [concat [list [output_net $feed]] $gated]
  set pin_box [[$block findBTerm $clock] getBBox]
  set root [clock_cell $trunk_cell clock_${clock}_root [expr {[$pin_box xMin] / $dbu - 10}] [expr {[$pin_box yMin] / $dbu}] \
    [net_loads $net]]
  dict set other_roots $clock [output_net $root]
}

# Build the local trees below every gate and feed, and the pclk and clk_fab trees, with the tree builder. Each net
# behind a gate gets a tree only if it is listed, and the tree builder leaves the balance between them to the padding
# below.
set local_nets [concat [list [output_net $free_feed]] [lmap feed $trunk_only_feeds { output_net $feed }] \
  [list [[$presum_gate findITerm GCLK] getNet]]]
foreach iterm $gate_pins {
  if {[string match u_gate_bank_* [[$iterm getInst] getName]]} continue
  lappend local_nets [[[$iterm getInst] findITerm GCLK] getNet]
}
lappend local_nets {*}[lmap feed $bank_feeds { output_net $feed }]
set tree_nets [lmap net $local_nets { $net getName }]
foreach clock {pclk clk_fab} {
  lappend tree_nets [[dict get $other_roots $clock] getName] {*}[lmap net [dict get $other_groups $clock] { $net getName }]
}
clock_tree_synthesis -clk_nets $tree_nets -apply_ndr none -max_skew 0.1 -no_tree_balance -no_timing \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Return the earliest and latest arrival at the register and macro clock pins behind a net.
proc leaf_arrivals {net} {
  set low 1e9
  set high -1e9
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} continue
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet]; continue }
      set time [arrival $iterm]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
  }
  list $low $high
}

# Print the leaf arrivals behind each net and return the middle of each.
proc report_leaves {nets} {
  estimate_parasitics -placement
  set middles {}
  foreach net $nets {
    lassign [leaf_arrivals $net] low high
    dict set middles $net [expr {($low + $high) / 2}]
    puts [format "clock: %-28s leaves %.3f to %.3f ns" [$net getName] $low $high]
  }
  return $middles
}

# Pad the roots of a family of trees until each middle arrival meets that of the latest, or comes 0.15 ns short of it
# for the trees that reach it through padding cells alone, which the estimate reads nearly as extraction does, while
# it reads the others late. A large buffer always drives the tree itself, so that no small delay cell meets the wire of
# a whole tree.
proc balance_leaves {nets {short_nets {}}} {
  set middles [report_leaves $nets]
  set latest [tcl::mathfunc::max {*}[dict values $middles]]
  foreach net $nets {
    set middle [dict get $middles $net]
    set target [expr {$net in $short_nets ? $latest - 0.15 : $latest}]
    set count 0
    if {$target - $middle > 0.7 * [lindex $::delay_steps end]} {
      set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
      lassign [inst_centre [$driver getInst]] x y
      clock_cell $::branch_cell clock_leaf_pad[incr ::pad_count] $x $y [net_loads $net]
      estimate_parasitics -placement
      lassign [leaf_arrivals $net] low high
      set middle [expr {($low + $high) / 2}]
    }
    while {$count < 12} {
      set late [expr {$target - $middle}]
      set master ""
      foreach {cell step} $::delay_steps { if {$late > 0.7 * $step} { set master $cell; break } }
      if {$master eq ""} break
      set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
      lassign [inst_centre [$driver getInst]] x y
      clock_cell $master clock_leaf_pad[incr ::pad_count] $x $y [net_loads $net]
      estimate_parasitics -placement
      lassign [leaf_arrivals $net] low high
      set middle [expr {($low + $high) / 2}]
      incr count
    }
  }
}
# Pad the local trees of clk_core to one leaf latency, then those of pclk and of clk_fab.
set pad_count 0
balance_leaves $local_nets [list [output_net $free_feed] [[$presum_gate findITerm GCLK] getNet]]
foreach clock {pclk clk_fab} { balance_leaves [dict get $other_groups $clock] }

# legalise and hold the hand-placed clock cells
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst $clock_cells { get_cells [$inst getName] }]
report_leaves $local_nets
report_clock_latency -scenes slow > $flow_dir/4_clock_latency.rpt
report_clock_latency -scenes fast >> $flow_dir/4_clock_latency.rpt

# Read the constraints again with the tree built, so that the port budgets follow the mean register arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair setup and hold at both corners
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# timing after the tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/4_cts_timing.rpt
report_checks -path_delay max -digits 3 -format full_clock_expanded >> $flow_dir/4_cts_timing.rpt
report_checks -path_delay min -digits 3 -format full_clock_expanded >> $flow_dir/4_cts_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
