# Clock tree stage

source flow/settings.tcl
read_db $flow_dir/3_placed.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
stage_hook parasitics
set block [ord::get_db_block]

set dbu [$block getDefUnits]

# clock cells
set gate_master sky130_fd_sc_hd__sdlclkp_4
set repeater_cell sky130_fd_sc_hd__clkinv_16
set branch_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set polarity_cell sky130_fd_sc_hd__clkinv_2
set feed_cell sky130_fd_sc_hd__clkbuf_8

# Build the root buffer, the free-running feeds and the presum leaves, which run while every gate is off, from
# smaller cells, which draw less power at each edge and give part of the presum padding for nothing. The buffer that
# drives the presum leaves keeps clkbuf_16, since the estimate read presum branches of clkbuf_8 0.07 ns early against
# extraction.
set free_buffer sky130_fd_sc_hd__clkbuf_8
set free_feed_cell sky130_fd_sc_hd__clkbuf_4

# shape of the clk_core tree
set trunk_stages 4
set clone_limit 8
set clone_span 60.0

# The free-running registers lie scattered over the west end, a third of them alone or in pairs within the clones'
# span (20 feeds for 68 registers in release 1.1.1), and every feed toggles while idle. Their feeds gather them over
# twice that span.
set free_feed_span 120.0
set leaf_limit 6
set leaf_span 150.0
set branch_limit 5
set branch_span 700.0
set gap_width 100.0
set regional_gates {u_gate_bank_0 u_gate_bank_1 u_gate_bank_2 u_gate_bank_3 u_gate_bank_4 u_gate_bank_5 u_gate_bank_6
  u_gate_bank_7 u_gate_window u_gate_fft_a u_gate_fft_b u_gate_peak u_gate_fifo}
set centre_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]

# Return the centre of an instance in microns.
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Return the loads of a net as iterms, its driver left out.
proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# Put a new cell at a point, in the placement region that holds the point, so that legalisation keeps it there.
proc place_cell {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $::dbu >= [$box xMin] && $x * $::dbu < [$box xMax] && $y * $::dbu >= [$box yMin] && $y * $::dbu < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# Create a buffer, inverter or delay cell at a point, driven from a net, and move the given load pins to its output,
# which gets the cell's name with _net.
proc new_cell {master name x y input_net loads} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  $output connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_cell $inst $x $y
  lappend ::clock_cells $inst
  return $inst
}
proc clock_cell {master name x y pins} {
  new_cell $master $name $x $y [[lindex $pins 0] getNet] $pins
}
proc output_net {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  $output getNet
}
set db [ord::get_db]
set clock_cells {}

# Split items {x y weight payload} into groups of at most the limit in weight and the span in width plus height.
# Cut at a gap wider than gap_width on either axis where there is one, so that no group straddles a macro, else
# across the longer side, in shares that leave each part whole groups.
proc cluster {items limit span} {
  set total [tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 2 }]]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($total <= $limit && $width + $height <= $span) || [llength $items] < 2} { return [list $items] }
  set best_gap 0
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $items]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
      if {$gap > $best_gap} { lassign [list $gap $axis $index] best_gap best_axis best_index }
    }
  }
  if {$best_gap > $::gap_width} {
    set sorted [lsort -real -index $best_axis $items]
    return [concat [cluster [lrange $sorted 0 $best_index-1] $limit $span] \
      [cluster [lrange $sorted $best_index end] $limit $span]]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {max(2, int(ceil(double($total) / $limit)))}]
  set share [expr {double($groups / 2) / $groups * $total}]
  set sum 0
  for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
    set sum [expr {$sum + [lindex $sorted $index 2]}]
    if {$sum >= $share} break
  }
  set index [expr {min($index, [llength $sorted] - 2)}]
  concat [cluster [lrange $sorted 0 $index] $limit $span] [cluster [lrange $sorted $index+1 end] $limit $span]
}

# Return the weighted centre of a group of items.
proc group_centre {items} {
  set total 0.0
  set x 0.0
  set y 0.0
  foreach item $items {
    lassign $item item_x item_y weight
    set total [expr {$total + $weight}]
    set x [expr {$x + $weight * $item_x}]
    set y [expr {$y + $weight * $item_y}]
  }
  list [expr {$x / $total}] [expr {$y / $total}]
}

# Return the clock pins of a net as items at the pins' own places, an SRAM clock pin weighing as three registers.
# The two clock pins of an SRAM lie at opposite ends of the macro.
proc pin_items {pins} {
  lmap iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [inst_centre [$iterm getInst]] x y } else { set x [expr {$x / $::dbu}]; set y [expr {$y / $::dbu}] }
    list $x $y [expr {[[[$iterm getInst] getMaster] isBlock] ? 3 : 1}] $iterm
  }
}

# Move each regional gate's enable register to the middle of the registers that the gate clocks, where its clones
# will stand.
foreach name [concat $regional_gates u_gate_presum] {
  set gate [$block findInst $name.u_cell]
  set enable [$block findInst [get_full_name [get_cells $name.enable_q*]]]
  lassign [group_centre [pin_items [net_loads [[$gate findITerm GCLK] getNet]]]] x y
  $enable setPlacementStatus PLACED
  $enable setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Build the core reset tree once the enable registers have their places.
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

# Buffer the SRAM outputs that drive far loads beside their pins.
buffer_sram_outputs 100.0 sram_output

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
claim_region_cells
detailed_placement

# Clone each regional gate and the presum gate at the leaf level: one clone among each group of at most clone_limit
# registers or SRAM clock pins, so that no driver stands between a gate and its registers. The gate itself takes the
# first group, and the clones share its clock, enable and test enable.
set clones {}
foreach name [concat $regional_gates u_gate_presum] {
  set gate [$block findInst $name.u_cell]
  set groups [cluster [pin_items [net_loads [[$gate findITerm GCLK] getNet]]] $clone_limit $clone_span]
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    if {$index == 0} {
      set clone $gate
      $gate setPlacementStatus PLACED
      place_cell $gate $x $y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] $name.u_cell_$index]
      foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block $name.gclk_$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 3]
        $iterm disconnect
        $iterm connect $net
      }
      place_cell $clone $x $y
    }
    dict lappend clones $name $clone
    incr index
  }
  puts [format "clock: %s in %d clones of %s registers" $name [llength $groups] \
    [join [lmap group $groups { tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }] }] ,]]
}

# Sort the sinks of the root and of the trunk gate.
set root_net [$block findNet clk_core]
set trunk_gate [$block findInst u_gate_trunk.u_cell]
set trunk_net [[$trunk_gate findITerm GCLK] getNet]
set presum_root_gate [$block findInst u_gate_presum.u_cell_root]
if {$presum_root_gate eq "NULL"} { error "clock: the presum gate has no root stage u_gate_presum.u_cell_root" }
set presum_gated_net [[$presum_root_gate findITerm GCLK] getNet]
set presum_pins [net_loads $presum_gated_net]
set free_pins {}
foreach iterm [net_loads $root_net] {
  set inst [$iterm getInst]
  if {$inst ne $trunk_gate && $inst ne $presum_root_gate} { lappend free_pins $iterm }
}
set gate_pins {}
set trunk_only_pins {}
foreach iterm [net_loads $trunk_net] {
  if {[[[$iterm getInst] getMaster] getName] eq $gate_master} { lappend gate_pins $iterm } else { lappend trunk_only_pins $iterm }
}
puts "clock: [llength $free_pins] free-running sinks, [llength $presum_pins] presum clones,\
  [llength $gate_pins] regional gate clones, [llength $trunk_only_pins] trunk-only sinks"

# Split the root beside the pin: the trunk gate stays on the port's net, the rest goes behind one root buffer.
lassign [inst_centre $trunk_gate] root_x root_y
set free_root [new_cell $free_buffer clock_free_root [expr {$root_x + 10}] $root_y $root_net \
  [concat $free_pins [list [$presum_root_gate findITerm CLK]]]]
set free_net [output_net $free_root]

# Hang the free-running registers and those behind the trunk gate alone in groups behind feeds of their own, as
# the clones hang behind the gates.
set free_feeds {}
set index 0
foreach group [cluster [pin_items $free_pins] $clone_limit $free_feed_span] {
  lassign [group_centre $group] x y
  lappend free_feeds [new_cell $free_feed_cell clock_free_feed_[incr index] $x $y $free_net [lmap item $group { lindex $item 3 }]]
}
set trunk_feeds {}
set index 0
foreach group [cluster [pin_items $trunk_only_pins] $clone_limit $clone_span] {
  lassign [group_centre $group] x y
  lappend trunk_feeds [new_cell $feed_cell clock_trunk_feed_[incr index] $x $y $trunk_net [lmap item $group { lindex $item 3 }]]
}

# Group the clock pins of the clones and the feeds behind the trunk gate into leaves, and the leaves into branches,
# the north and the south half apart.
set leaf_items [pin_items [concat $gate_pins [lmap feed $trunk_feeds { $feed findITerm A }]]]
set leaves [cluster $leaf_items $leaf_limit $leaf_span]
set branches {}
foreach half {south north} {
  set items {}
  foreach leaf $leaves {
    lassign [group_centre $leaf] x y
    if {($y >= $centre_y) == ($half eq "north")} { lappend items [list $x $y 1 $leaf] }
  }
  if {[llength $items]} { lappend branches {*}[cluster $items $branch_limit $branch_span] }
}
set branch_xs [lmap branch $branches { lindex [group_centre $branch] 0 }]
puts "clock: [llength $leaves] leaves in [llength $branches] branches"

# Run the trunk from the gate along the centre line in clkinv_16 stages of equal length to the last branch, the
# first inverter beside the gate. A branch taps the stage that passes it through a clkbuf_16, which loads the trunk
# a fifth as much as a clkinv_16. Where that stage is inverted, a small inverter ahead of the buffer gives every
# clone the clock's rising edge, and its delay is taken from the padding that the early branches need anyway.
set first_x [expr {$root_x + 8}]
set last_x [tcl::mathfunc::max {*}$branch_xs]
set step [expr {($last_x - $first_x) / $trunk_stages}]
set stage_nets {}
set input $trunk_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set x [expr {$first_x + ($stage - 1) * $step}]
  set inst [new_cell $repeater_cell clock_trunk_$stage $x $centre_y $input {}]
  set input [output_net $inst]
  lappend stage_nets $input
}
puts [format "clock: trunk of %d stages of %.0f um from x %.0f to %.0f" $trunk_stages $step $first_x $last_x]

# Build each branch driver on the centre line below its leaves, and each leaf driver among its clones.
set branch_drivers {}
set leaf_drivers {}
set leaf_stage {}
set branch_stage {}
set index 0
foreach branch $branches x $branch_xs {
  set stage [expr {min($trunk_stages, int(floor(($x - $first_x) / $step)) + 1)}]
  set input [lindex $stage_nets $stage-1]
  incr index
  if {$stage % 2} { set input [output_net [new_cell $polarity_cell clock_branch_${index}_polarity [expr {$x - 4}] $centre_y $input {}]] }
  set driver [new_cell $branch_buffer clock_branch_$index $x $centre_y $input {}]
  lappend branch_drivers $driver
  set leaf_index 0
  foreach item $branch {
    set leaf [lindex $item 3]
    lassign [group_centre $leaf] leaf_x leaf_y
    lappend leaf_drivers [new_cell $leaf_cell clock_leaf_${index}_[incr leaf_index] $leaf_x $leaf_y [output_net $driver] \
      [lmap pin_item $leaf { lindex $pin_item 3 }]]
    dict set leaf_stage [lindex $leaf_drivers end] $stage
  }
  dict set branch_stage $driver $stage
  puts [format "clock: branch %d at x %.0f taps stage %d, %d leaves" $index $x $stage [llength $branch]]
}

# Drive the presum clones and the free-running feeds from the free root through one buffer in the strip of about
# 500 x 120 um above the presum macro, where their shared padding will go. Behind it, the presum gate's root stage
# drives the presum buffer and leaves, and a free branch drives the feeds. The root stage shares the clones' enable and
# test enable, so it passes exactly their edges, and while no shot comes it stops the presum buffer, leaves and clone clock
# pins, which toggled at every edge in release 1.1.1. Its delay comes out of the shared padding, and both sides part
# in the strip after it, about 1.8 ns ahead of their registers at ss rather than at the root.
set presum_leaves [cluster [pin_items $presum_pins] $leaf_limit $leaf_span]
lassign [group_centre [lmap leaf $presum_leaves { concat [group_centre $leaf] 1 }]] x y
set free_split [new_cell $free_buffer clock_free_split $x $y $free_net [list [$presum_root_gate findITerm CLK]]]
set split_net [output_net $free_split]
$presum_root_gate setPlacementStatus PLACED
place_cell $presum_root_gate [expr {$x + 10}] $y
lappend clock_cells $presum_root_gate
set presum_root [new_cell $branch_buffer clock_presum_root [expr {$x + 20}] $y $presum_gated_net {}]
set index 0
foreach leaf $presum_leaves {
  lassign [group_centre $leaf] leaf_x leaf_y
  lappend leaf_drivers [new_cell $free_feed_cell clock_presum_leaf_[incr index] $leaf_x $leaf_y [output_net $presum_root] \
    [lmap item $leaf { lindex $item 3 }]]
  dict set leaf_stage [lindex $leaf_drivers end] 0
}

# Drive the feeds straight from the free branch, which stands for a leaf driver, with no level of leaves between.
set feed_pins [lmap feed $free_feeds { $feed findITerm A }]
lassign [group_centre [pin_items $feed_pins]] x y
set free_branch [new_cell $branch_buffer clock_free_branch $x $y $split_net $feed_pins]
lappend leaf_drivers $free_branch
dict set leaf_stage $free_branch 0

# legalise the new cells
global_connect
claim_region_cells
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
foreach group [dict values $clones] { foreach inst $group { $inst setPlacementStatus FIRM } }

# Return the latest arrival of the clock's rising edge at a pin at the slow corner, with the late derate. Behind an
# odd number of inverters that edge falls, and the pin's rising edge comes from the clock's falling one.
proc arrival {iterm} {
  set pin [get_pins [$iterm getName /]]
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Pad a pin with delay cells until the figure that the measure command gives, the pin's arrival by default, comes
# within the shortest cell's delay of the target: try the longest cell first, and take a cell out again where it
# would pass the target by more than pad_tolerance and by more than the pin was short of it.
proc pad_pin {iterm target name {measure ""}} {
  if {$measure eq ""} { set measure [list arrival $iterm] }
  set count 0
  estimate_parasitics -placement
  foreach master $::pad_cells {
    while {$count < 12 && [set before [{*}$measure]] < $target - $::pad_tolerance} {
      set input_net [$iterm getNet]
      lassign [inst_centre [$iterm getInst]] x y
      incr count
      set pad [new_cell $master ${name}_pad[incr ::pad_serial] [expr {$x - 4}] $y $input_net [list $iterm]]
      estimate_parasitics -placement
      set after [{*}$measure]
      if {$after <= $target + $::pad_tolerance} continue
      set pad_net [output_net $pad]
      $iterm disconnect
      $iterm connect $input_net
      set ::clock_cells [lrange $::clock_cells 0 end-1]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      incr count -1
      estimate_parasitics -placement
      break
    }
  }
  return $count
}

# Put in front of a pin the pad, of those listed, that brings the measure nearest the target, where one is nearer than
# none, and return whether one went in.
proc pad_nearest {iterm target name measure} {
  estimate_parasitics -placement
  set best_error [expr {abs([{*}$measure] - $target)}]
  set best ""
  lassign [inst_centre [$iterm getInst]] x y
  foreach master $::pad_cells {
    set input_net [$iterm getNet]
    set pad [new_cell $master ${name}_try [expr {$x - 4}] $y $input_net [list $iterm]]
    estimate_parasitics -placement
    set error [expr {abs([{*}$measure] - $target)}]
    set pad_net [output_net $pad]
    $iterm disconnect
    $iterm connect $input_net
    set ::clock_cells [lrange $::clock_cells 0 end-1]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    if {$error < $best_error} { lassign [list $master $error] best best_error }
  }
  if {$best eq ""} {
    estimate_parasitics -placement
    return 0
  }
  new_cell $best ${name}_pad[incr ::pad_serial] [expr {$x - 4}] $y [$iterm getNet] [list $iterm]
  estimate_parasitics -placement
  return 1
}

# Time the clocks through the new cells, and pad with these cells and their delays at the slow corner.
set_propagated_clock [all_clocks]
set delay_steps {sky130_fd_sc_hd__clkdlybuf4s50_1 0.9 sky130_fd_sc_hd__clkbuf_2 0.25 sky130_fd_sc_hd__clkbuf_1 0.12}
set pad_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8}
set pad_tolerance 0.02
set pad_serial 0
set leaf_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}

# Report the trunk stage by stage.
proc report_trunk {} {
  estimate_parasitics -placement
  set previous [arrival [$::trunk_gate findITerm CLK]]
  puts [format "clock: trunk gate clock pin at %.3f ns" $previous]
  foreach stage [lsort -integer [lmap inst $::clock_cells { if {![regexp {^clock_trunk_(\d+)$} [$inst getName] -> n]} continue; set n }]] {
    set inst [$::block findInst clock_trunk_$stage]
    set time [arrival [$inst findITerm A]]
    puts [format "clock: trunk stage %d input at %.3f ns, %.3f ns after the last" $stage $time [expr {$time - $previous}]]
    set previous $time
  }
}
report_trunk

# Return the arrival that a branch or leaf behind the given trunk stage is padded to. The estimate reads each trunk
# stage and the trunk gate about 0.02 ns slower than extraction (runs R12 to R14, 0.039 ns at the branches of stage 1
# rising evenly to 0.099 ns at those of stage 4), since it takes every wire at the spacing of a crowded one, and the
# trunk crosses the open centre channel. So a branch that crosses fewer stages is padded that much less for each
# stage, and the presum branches, which cross none of the trunk, as if they crossed one.
set trunk_stage_allowance 0.02
proc stage_target {target stage} {
  expr {$target - $::trunk_stage_allowance * ($::trunk_stages - max($stage, 1))}
}

# Balance the branches: pad each branch driver and the presum buffer up to the latest branch driver's input.
estimate_parasitics -placement
set branch_pins [lmap driver [concat $branch_drivers [list $presum_root]] { $driver findITerm A }]
set branch_arrivals [lmap iterm $branch_pins { arrival $iterm }]
set target [tcl::mathfunc::max {*}$branch_arrivals]
puts [format "clock: branch inputs %.3f to %.3f ns before padding" [tcl::mathfunc::min {*}$branch_arrivals] $target]
foreach driver $branch_drivers {
  pad_pin [$driver findITerm A] [stage_target $target [dict get $branch_stage $driver]] [$driver getName]
}

# Pad the shared chain ahead of the split until the presum buffer, which stands for a branch, comes presum_gate_pad
# short of the target, then pad the rest behind the root stage. That last delay cell moves the presum clones alone, and
# the ECO sizes it to centre them once the layout is extracted: with none there, a routed trial left the presum clones
# 0.1 ns late and the gate spread at 0.251 ns.
set presum_gate_pad 0.3
pad_pin [$free_split findITerm A] [expr {[stage_target $target 0] - $presum_gate_pad}] clock_free_split \
  [list arrival [$presum_root findITerm A]]
pad_pin [$presum_root findITerm A] [stage_target $target 0] clock_presum_root
estimate_parasitics -placement
set branch_arrivals [lmap iterm $branch_pins { arrival $iterm }]
puts [format "clock: branch inputs %.3f to %.3f ns after padding" [tcl::mathfunc::min {*}$branch_arrivals] [tcl::mathfunc::max {*}$branch_arrivals]]
global_connect
claim_region_cells
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
estimate_parasitics -placement
set branch_arrivals [lmap iterm $branch_pins { arrival $iterm }]
puts [format "clock: branch inputs %.3f to %.3f ns after legalising" [tcl::mathfunc::min {*}$branch_arrivals] [tcl::mathfunc::max {*}$branch_arrivals]]

# Return the middle of the arrivals at the clones behind a leaf driver.
proc leaf_middle {driver} {
  set times [lmap iterm [net_loads [output_net $driver]] { arrival $iterm }]
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

# Balance the clones: pad each leaf driver until its clones' middle arrival meets the latest, less the trunk allowance
# of its branch. A second round takes up what the first left, since each pad lightens its branch and so moves the
# other leaves on it.
estimate_parasitics -placement
set leaf_middles [concat {*}[lmap driver $leaf_drivers { list $driver [leaf_middle $driver] }]]
set target [tcl::mathfunc::max {*}[dict values $leaf_middles]]
foreach {driver middle} [lrange [lsort -real -decreasing -stride 2 -index 1 $leaf_middles] 0 15] {
  set box [[output_net $driver] getTermBBox]
  puts [format "clock: leaf %-20s clones at %.3f ns, %d clones over %.0f um, input at %.3f ns" [$driver getName] $middle \
    [llength [net_loads [output_net $driver]]] [expr {([$box dx] + [$box dy]) / $dbu}] [arrival [$driver findITerm A]]]
}
foreach round {1 2} {
  foreach driver $leaf_drivers {
    pad_pin [$driver findITerm A] [stage_target $target [dict get $leaf_stage $driver]] [$driver getName] \
      [list leaf_middle $driver]
  }

  # Take up the rest, which is less than the shortest pad, by the leaf driver's size: the one that brings its clones
  # nearest the target. A leaf that still lies early by more than pad_tolerance takes the pad that brings it nearest,
  # even past the target: the pads above stop short of it, and routed trials left such leaves of two or three clones
  # 0.13 ns early, which set the gate spread (run R39).
  foreach driver $leaf_drivers {
    set goal [stage_target $target [dict get $leaf_stage $driver]]
    set best [$driver getMaster]
    set best_error [expr {abs([leaf_middle $driver] - $goal)}]
    foreach master $leaf_sizes {
      $driver swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([leaf_middle $driver] - $goal)}]
      if {$error < $best_error} { lassign [list [$driver getMaster] $error] best best_error }
    }
    $driver swapMaster $best
    estimate_parasitics -placement
    if {[leaf_middle $driver] < $goal - $pad_tolerance} {
      pad_nearest [$driver findITerm A] $goal [$driver getName] [list leaf_middle $driver]
    }
  }
  foreach inst $clock_cells { $inst setPlacementStatus PLACED }
  global_connect
  claim_region_cells
  detailed_placement
  foreach inst $clock_cells { $inst setPlacementStatus FIRM }
  estimate_parasitics -placement
  set misses [lmap driver $leaf_drivers { expr {[leaf_middle $driver] - [stage_target $target [dict get $leaf_stage $driver]]} }]
  puts [format "clock: leaf round %d, clones' middles %.3f to %+.3f ns from their targets" $round \
    [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
}
set_dont_touch [lmap inst $clock_cells { get_cells [$inst getName] }]
estimate_parasitics -placement
set gate_arrivals [lmap iterm [concat $gate_pins $presum_pins] { arrival $iterm }]
puts [format "clock: %d gate clock pins at %.3f to %.3f ns" [llength $gate_arrivals] \
  [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals]]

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

  # Hang the ungated pclk registers in groups behind small feeds, as clk_core's free-running registers hang, so that
  # the tree builder reaches each group through one input rather than every register from a clkbuf_16 leaf. clk_fab's
  # 26 ungated registers lie too far apart for it: in a trial they took ten feeds and two leaves, and drew no less.
  if {$clock eq "pclk"} {
    set index 0
    foreach group [cluster [pin_items $direct] $clone_limit $clone_span] {
      lassign [group_centre $group] x y
      new_cell $free_feed_cell clock_${clock}_feed_[incr index] $x $y [output_net $feed] [lmap item $group { lindex $item 3 }]
    }
  }
  dict set other_groups $clock [concat [list [output_net $feed]] $gated]
  set pin_box [[$block findBTerm $clock] getBBox]
  set root [clock_cell $branch_buffer clock_${clock}_root [expr {[$pin_box xMin] / $dbu - 10}] [expr {[$pin_box yMin] / $dbu}] \
    [net_loads $net]]
  dict set other_roots $clock [output_net $root]
}

# Build the pclk and clk_fab trees with the tree builder. Each net behind a gate gets a tree only if it is listed,
# and the tree builder leaves the balance between them to the padding below.
set tree_nets {}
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
      clock_cell $::branch_buffer clock_leaf_pad[incr ::pad_count] $x $y [net_loads $net]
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
# Pad the pclk and clk_fab trees each to one leaf latency.
set pad_count 0
foreach clock {pclk clk_fab} { balance_leaves [dict get $other_groups $clock] }

# legalise and hold the hand-placed clock cells
global_connect
claim_region_cells
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst $clock_cells { get_cells [$inst getName] }]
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
claim_region_cells
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
claim_region_cells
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
