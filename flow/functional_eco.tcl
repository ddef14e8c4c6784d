# Functional ECO on the released layout

source flow/settings.tcl
set round $::env(ECO_ROUND)
set released_list $flow_dir/released_cells.txt
if {$round == 1} {
  read_db $::env(ECO_START)
} else {
  read_db $flow_dir/9_eco.odb
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
stage_hook parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {test_mode scan_en}]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Note the released cells. The first round takes them from the released layout; later rounds read its list.
if {$round == 1} {
  set file [open $released_list w]
  foreach inst [$block getInsts] {
    if {![string match *fill_* [[$inst getMaster] getName]]} { puts $file [$inst getName] }
  }
  close $file
}
set released {}
set file [open $released_list]
foreach name [split [string trim [read $file]] \n] { dict set released $name 1 }
close $file
proc is_released {inst} {
  dict exists $::released [$inst getName]
}
puts "eco: round $round, [dict size $released] released cells"

# Time the later rounds on the parasitics extracted from their input, as the sign-off extracts them.
set spef_read 0
if {$round > 1} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/9_eco.$corner.spef
    incr spef_read
  }
}

# Keep the fill cells' names and places, so that those that no new cell needs come back as they were.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match *fill_* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# Find the net that a patch reference names. A net that only feeds one buffer is followed through it, so that new
# loads hang behind the buffer that port and SRAM outputs already have.
proc find_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: no net $name in the layout" }
      return $net
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
  }
  if {$net eq "NULL"} { error "eco: $reference has no net" }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set outputs [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} continue; set bterm }]
  if {[llength $loads] == 1 && [llength $outputs] == 0} {
    set load [lindex $loads 0]
    if {[regexp {__(clk)?buf_\d+$} [[[$load getInst] getMaster] getName]]} {
      set net [[[$load getInst] findITerm X] getNet]
    }
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the middle of the cells and ports on an instance's nets, leaving out wide nets and the cells in skip.
proc connection_middle {inst skip} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [dict exists $skip $other_inst]} continue
      lassign [centre $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[$bterm getBBox] xMin]
      lappend ys [[$bterm getBBox] yMin]
    }
  }
  if {![llength $xs]} { return "" }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

if {$round == 1} {
  source $flow_dir/patch.tcl
  set new_cells {}

  # Free the nets and cells that the flow held, while the patch connects to them.
  set flow_held {}
  foreach object [concat [$block getNets] [$block getInsts]] {
    if {[$object isDoNotTouch]} { $object setDoNotTouch 0; lappend flow_held $object }
  }

  # Add the new registers as scan flops, each beside the released registers that share its clock and enable.
  foreach register $patch_registers {
    lassign $register name master clock_source peers connections
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> kind]} { error "eco: $name of $master has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__s$kind] $name]
    foreach {pin reference} $connections { [$inst findITerm $pin] connect [find_net $reference] }
    set places [lmap peer $peers { centre [$block findInst $peer] }]
    set x [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set new_cells $inst register
    dict set register_clock $inst [list $clock_source $peers]
  }

  # add the new gates
  foreach gate $patch_gates {
    lassign $gate name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $connections { [$inst findITerm $pin] connect [find_net $reference] }
    dict set new_cells $inst gate
  }

  # Move each changed register, macro or port input to its new cone.
  foreach sink $patch_sinks {
    lassign $sink kind name pin reference
    set net [find_net $reference]
    if {$kind eq "pin"} {
      set iterm [[$block findInst $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    } else {
      set port_net [[$block findBTerm $name] getNet]
      set drivers [lmap iterm [$port_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
      set driver [[lindex $drivers 0] getInst]
      if {[llength $drivers] != 1 || ![regexp {__buf_\d+$} [[$driver getMaster] getName]]} {
        error "eco: output $name has no port buffer to take its new cone"
      }
      set iterm [$driver findITerm A]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    touch $net
  }

  # Remove the released logic that drives nothing any more, with the diodes on its nets: logic only, and a cell only
  # when every output has lost its loads. The list must be the one that the patch foresaw.
  proc net_loads {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} { incr count }
    }
    return $count
  }
  set removed {}
  set destroyed {}
  set queue $touched
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $destroyed $net] || [$net isSpecial] || [net_loads $net]} continue
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {__(s?e?df|dl|sdl|clk)} [$master getName]]} continue
    set outputs [lmap iterm [$driver getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }]
    if {[tcl::mathop::+ {*}[lmap output $outputs { net_loads $output }]]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} { lappend queue $input; touch $input }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {$output eq "NULL"} continue
      foreach iterm [$output getITerms] { odb::dbInst_destroy [$iterm getInst] }
      set touched [lsearch -all -inline -not -exact $touched $output]
      dict set destroyed $output 1
      odb::dbNet_destroy $output
    }
  }
  foreach name $removed { puts "eco: removed $name" }
  if {[lsort $removed] ne [lsort $patch_removed]} {
    error "eco: removed [llength $removed] cells, the patch foresaw [llength $patch_removed]"
  }
  puts "eco: [llength $patch_registers] registers and [llength $patch_gates] gates added, [llength $patch_sinks] inputs moved, [llength $removed] cells removed"

  # Start each gate at the middle of the cells it connects, a few times over, so that a chain of new gates spreads out
  # between its ends. Then move each new register beside the released register of its clock and module that lies
  # nearest to the cells it connects, so that it joins its own clock region, and spread the gates again.
  set sink_places [lmap sink $patch_sinks { if {[lindex $sink 0] ne "pin"} continue; centre [$block findInst [lindex $sink 1]] }]
  set start_x [expr {round([tcl::mathop::+ {*}[lmap place $sink_places { lindex $place 0 }]] / double([llength $sink_places]))}]
  set start_y [expr {round([tcl::mathop::+ {*}[lmap place $sink_places { lindex $place 1 }]] / double([llength $sink_places]))}]
  foreach inst [dict keys $new_cells] {
    if {[dict get $new_cells $inst] eq "gate"} { $inst setLocation $start_x $start_y }
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    if {$pass == 6} {
      foreach inst [dict keys $register_clock] {
        set middle [connection_middle $inst {}]
        if {$middle eq ""} continue
        lassign $middle x y
        set best ""
        foreach peer [lindex [dict get $register_clock $inst] 1] {
          lassign [centre [$block findInst $peer]] peer_x peer_y
          set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [[$block findInst $peer] getLocation]] }
        }
        lassign [lindex $best 1] peer_x peer_y
        $inst setLocation $peer_x [expr {$peer_y + 2720}]
      }
    }
    foreach inst [dict keys $new_cells] {
      if {[dict get $new_cells $inst] ne "gate"} continue
      set middle [connection_middle $inst [expr {$pass == 0 ? $new_cells : {}}]]
      if {$middle ne ""} { $inst setLocation {*}$middle }
    }
  }
  foreach inst [dict keys $new_cells] { $inst setPlacementStatus PLACED }

  # Clock each new register from a clone or feed of its region that has room: at most eight registers within 60 um on
  # clk_core, an SRAM clock pin counting as three. Where none has room, a copy of the nearest clone stands beside the
  # register. The pclk and clk_fab trees take a new register on the nearest leaf.
  set clock_added 0
  foreach inst [dict keys $register_clock] {
    lassign [dict get $register_clock $inst] clock_source peers
    lassign [centre $inst] x y
    set core [expr {$clock_source ni {pclk clk_fab} && ![string match u_gate_fab* $clock_source]}]
    set candidates {}
    foreach peer $peers {
      set net [[[$block findInst $peer] findITerm CLK] getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] driver_x driver_y
        dict set candidates [$iterm getInst] [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      }
    }
    set chosen NULL
    set nearest NULL
    set ordered [lsort -integer -stride 2 -index 1 $candidates]
    foreach {driver distance} $ordered {
      if {$nearest eq "NULL"} { set nearest $driver }
      if {!$core} { set chosen $driver; break }
      set load 0
      foreach iterm [[[$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr load [expr {[[[$iterm getInst] getMaster] isBlock] ? 3 : 1}]
      }
      if {$load < 8 && $distance <= 60 * $dbu} { set chosen $driver; break }
    }
    if {$chosen eq "NULL"} {
      set output [expr {[$nearest findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
      set chosen [odb::dbInst_create $block [$nearest getMaster] [$nearest getName]_eco_[incr clock_added]]
      foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$chosen findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
      }
      [$chosen findITerm $output] connect [odb::dbNet_create $block [$chosen getName]_net]
      [[$chosen findITerm $output] getNet] setSigType CLOCK
      $chosen setLocation $x [expr {$y + 2720}]
      $chosen setPlacementStatus PLACED
      dict set new_cells $chosen clock
      puts "eco: [$chosen getName] added beside [$inst getName]"
    }
    set output [expr {[$chosen findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    [$inst findITerm CLK] connect [[$chosen findITerm $output] getNet]
    touch [[$chosen findITerm $output] getNet]
    puts "eco: [$inst getName] clocked by [$chosen getName]"
  }

  # Put each new register into the scan chain after the nearest register of its own clock that feeds a plain next
  # stage, never inside a synchroniser.
  foreach inst [dict keys $register_clock] {
    lassign [dict get $register_clock $inst] clock_source peers
    lassign [centre $inst] x y
    set best NULL
    set best_distance 0
    foreach peer $peers {
      set flop [$block findInst $peer]
      set scan_net [[$flop findITerm Q] getNet]
      set next NULL
      foreach iterm [$scan_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
      }
      if {$next eq "NULL" || [[[$next getInst] findITerm D] getNet] eq $scan_net} continue
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} { lassign [list $flop $distance $next] best best_distance best_next }
    }
    if {$best eq "NULL"} { error "eco: no scan chain place for [$inst getName]" }
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    [$inst findITerm SCD] connect [[$best findITerm Q] getNet]
    $best_next disconnect
    $best_next connect [[$inst findITerm Q] getNet]
    touch [[$best findITerm Q] getNet]
    puts "eco: [$inst getName] in the scan chain after [$best getName]"
  }

  # Count each chain from its scan input to its scan output, through buffers and inverter pairs, for the scan shift
  # check.
  proc next_scan_input {net output} {
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $output} { return $output }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        if {[regexp {__(clk)?(buf|inv|dlygate|dlybuf)} [[[$iterm getInst] getMaster] getName]]} {
          foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal]} { lappend nets [$pin getNet] }
          }
        }
      }
    }
    error "eco: the scan path from [$net getName] reaches neither a flop nor $output"
  }
  foreach {name input output} {core_0 scan_core_in[0] scan_core_out[0] core_1 scan_core_in[1] scan_core_out[1]
                                core_2 scan_core_in[2] scan_core_out[2] core_3 scan_core_in[3] scan_core_out[3]
                                pclk scan_pclk_in scan_pclk_out fab scan_fab_in scan_fab_out} {
    set length 0
    set next [next_scan_input [[$block findBTerm $input] getNet] $output]
    while {$next ne $output} {
      incr length
      set next [next_scan_input [[$next findITerm Q] getNet] $output]
    }
    puts "scan: chain $name from $input to $output, $length flops"
  }

  foreach inst [dict keys $new_cells] {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  foreach object $flow_held {
    if {![catch {$object getName}]} { $object setDoNotTouch 1 }
  }
  global_connect
}

# Let repair change only what the patch added: every released cell, and every net that touches only released cells,
# is held, so that no released cell is resized, moved or rerouted by repair.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[is_released $inst] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held_cells $inst }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial]} continue
  set open 0
  foreach iterm [$net getITerms] {
    if {![is_released [$iterm getInst]]} { set open 1; break }
  }
  if {!$open} { $net setDoNotTouch 1; lappend held_nets $net }
}
puts "eco: round $round, [llength $held_cells] cells and [llength $held_nets] nets held for repair"

# The first round mends slew and load on the placed patch; the later rounds repair timing on extracted parasitics.
if {$spef_read} {
  report_worst_slack -max
  report_worst_slack -min
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.02
  repair_timing -hold -hold_margin 0.03
} else {
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
}
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# Put the diodes that the antenna check of the routed layout asks for on each pin it lists.
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
if {$round > 1} {
  set list [open $::env(ECO_VIOLATIONS)]
  while {[gets $list line] >= 0} {
    lassign [split $line \t] net_name inst_name pin_name count
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: no pin $inst_name/$pin_name, net $net_name left as it is"
      continue
    }
    set box [$iterm getBBox]
    for {set i 0} {$i < $count} {incr i} {
      set diode [odb::dbInst_create $block $diode_master functional_diode_${round}_[incr diodes]]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect [$iterm getNet]
    }
    touch [$iterm getNet]
  }
  close $list
}
puts "eco: round $round, $diodes diodes"

# Legalise the cells that this round added or changed, with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
claim_region_cells
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
  }
}
puts "eco: round $round, [llength $touched] nets to route"

# route the touched nets again
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/9_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Put back each released fill cell that no new cell covers, then fill the rest.
set rows {}
foreach inst [$block getInsts] {
  if {[is_released $inst]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: round $round, $restored of [llength $fillers] fill cells kept"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
drt::check_drc -output_file $flow_dir/9_eco_check_drc.rpt

# timing after the round
estimate_parasitics -global_routing
report_checks -path_delay max -digits 3 -format full_clock_expanded > $flow_dir/9_eco_timing.rpt
report_checks -path_delay min -digits 3 -format full_clock_expanded >> $flow_dir/9_eco_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $flow_dir/9_eco.odb
write_def $flow_dir/9_eco.def
