# Routed timing and antenna repair

source flow/settings.tcl
set round $::env(ECO_ROUND)
read_db $flow_dir/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
stage_hook parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free the scan controls, which both modes hold constant, so that repair also keeps their nets within the slew limit
# that sign-off checks on them.
unset_case_analysis [get_ports {test_mode scan_en}]

# Time the first round on the parasitics extracted from its input, as the sign-off extracts them, and later rounds,
# whose input has changed, on the global routes.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spef_read 0
foreach {corner name} {slow slow fast fast} {
  set files [glob -nocomplain $spef_dir/*$name*.spef]
  if {$spef_dir ne "" && $round == 1 && [llength $files]} {
    read_spef -corner $corner [lindex $files 0]
    incr spef_read
  }
}
if {!$spef_read} { estimate_parasitics -global_routing }
puts "eco: round $round, $spef_read corners timed on extracted parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair the last slew, capacitance, setup and hold misses in place, in the first round only, and note each net of a
# cell that repair added, resized or moved, so that it is routed again.
remove_fillers
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set touched {}
# Put the diodes that the antenna check of the routed layout asks for on each pin it lists, at the pin. The list
# comes from OpenROAD's check, since the router's own check reads long met4 nets at about a quarter of their
# side-area ratio and passes them.
proc place_diodes {} {
  global block round touched diodes new
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diodes {}
  set list [open $::env(ECO_VIOLATIONS)]
  while {[gets $list line] >= 0} {
    lassign [split $line \t] net_name inst_name pin_name count
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: no pin $inst_name/$pin_name, net $net_name left as it is"
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    for {set i 0} {$i < $count} {incr i} {
      set diode [odb::dbInst_create $block $diode_master antenna_diode_${round}_[llength $diodes]]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend diodes $diode
      set new($diode) 1
    }
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
  close $list
}

if {$round == 1} {
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
  # Bring the presum clones to the middle of the trunk-fed ones. They hang from the root buffer alone, so a delay cell
  # next to the presum buffer, behind the presum gate's root stage, moves them all together and nothing else. A change
  # of size keeps every net and its parasitics. The cells ahead of the split are left alone, since they also move the
  # free-running registers, which the port budgets hold near the mean arrival.
  set pad_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
  proc clock_arrival {iterm} {
    set pin [get_pins [$iterm getName /]]
    expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
  }
  set presum {}
  set trunk_fed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4" || ![regexp {^u_gate_(\w+)\.u_cell(_\d+)?$} [$inst getName] -> region]} continue
    if {$region eq "presum"} { lappend presum [$inst findITerm CLK] } elseif {$region ni {trunk fab}} { lappend trunk_fed [$inst findITerm CLK] }
  }
  proc middle {pins} {
    set times [lmap iterm $pins { clock_arrival $iterm }]
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }
  set target [middle $trunk_fed]
  set pad NULL
  foreach iterm [[[[$block findInst clock_presum_root] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {_pad\d+$} [[$iterm getInst] getName]]} { set pad [$iterm getInst] }
  }
  if {$pad eq "NULL"} {
    puts [format "eco: presum clones' middle %.3f ns, trunk-fed clones' %.3f ns, no delay cell behind the root stage to size" \
      [middle $presum] $target]
  }
  if {$pad ne "NULL"} {
    puts [format "eco: presum clones' middle %.3f ns, trunk-fed clones' %.3f ns" [middle $presum] $target]
    $pad setDoNotTouch 0
    set best [$pad getMaster]
    set best_error [expr {abs([middle $presum] - $target)}]
    foreach master $pad_sizes {
      $pad swapMaster [[ord::get_db] findMaster $master]
      set error [expr {abs([middle $presum] - $target)}]
      if {$error < $best_error} { lassign [list [$pad getMaster] $error] best best_error }
    }
    $pad swapMaster $best
    $pad setDoNotTouch 1
    $pad setPlacementStatus PLACED
    puts [format "eco: presum clones' middle %.3f ns with %s as %s" [middle $presum] [$best getName] [$pad getName]]
  }

  # Trim the spread over the clones' clock pins on the extracted layout. While the latest clone lies more than
  # spread_aim after the earliest, give the leaf driver of the latest the next larger size, or that of the earliest the
  # next smaller one, where that narrows the spread. The tree stage balances on estimates, and routed trials put the spread from 0.18 to 0.26 ns with one or
  # two leaves at its late end. The aim sits 0.06 ns under the limit, since the clock report read a routed trial's
  # spread at 0.262 ns where this stage's timer read 0.223 ns.
  set spread_aim 0.19
  set clone_pins [concat $presum $trunk_fed]
  set larger {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  set smaller {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
  proc clone_spread {pins} {
    set times [lmap iterm $pins { clock_arrival $iterm }]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    list $first $last [lindex $pins [lsearch -real -exact $times $first]] [lindex $pins [lsearch -real -exact $times $last]]
  }

  # Try one leaf driver at the next size in the given table, keep it where the spread narrows, and return whether it
  # did.
  proc try_leaf {pin sizes} {
    upvar clone_pins clone_pins tried tried
    set leaf ""
    foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] } }
    if {$leaf eq "" || ![dict exists $sizes [[$leaf getMaster] getName]]} { return 0 }
    set key [$leaf getName],[[$leaf getMaster] getName],$sizes
    if {[dict exists $tried $key]} { return 0 }
    dict set tried $key 1
    lassign [clone_spread $clone_pins] first last
    set master [$leaf getMaster]
    $leaf setDoNotTouch 0
    $leaf swapMaster [[ord::get_db] findMaster [dict get $sizes [$master getName]]]
    lassign [clone_spread $clone_pins] new_first new_last
    set kept [expr {$new_last - $new_first < $last - $first}]
    if {$kept} { $leaf setPlacementStatus PLACED } else { $leaf swapMaster $master }
    $leaf setDoNotTouch 1
    if {$kept} {
      puts [format "eco: clone spread %.3f ns, %s to %s, then %.3f ns" [expr {$last - $first}] [$leaf getName] \
        [[$leaf getMaster] getName] [expr {$new_last - $new_first}]]
    }
    return $kept
  }
  set tried {}
  lassign [clone_spread $clone_pins] first last
  puts [format "eco: clone spread %.3f ns, aim %.3f ns" [expr {$last - $first}] $spread_aim]
  for {set step 0} {$step < 16} {incr step} {
    lassign [clone_spread $clone_pins] first last earliest latest
    if {$last - $first <= $spread_aim} break
    if {![try_leaf $latest $larger] && ![try_leaf $earliest $smaller]} break
  }

  # Place the diodes ahead of repair, so that it sees their load: placed after it, the diodes on a bank's address
  # pin took it to 1.003 ns against 1.0 ns in run R27.
  place_diodes
  repair_design -slew_margin 10 -cap_margin 10
  buffer_sram_outputs 100.0 eco_sram_output
  claim_region_cells
  repair_timing -setup -setup_margin 0.02
  repair_timing -hold -hold_margin 0.03
  claim_region_cells
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} { lappend touched $net }
    }
  }
  puts "eco: round $round, repair touched [llength $touched] nets"
}

if {$round != 1} { place_diodes }
puts "eco: round $round, [llength $diodes] diodes on [llength $touched] nets"

# Legalise the diodes alone: lock every other placed cell around the legalisation and free it again after.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
claim_region_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# fill and check
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
drt::check_drc -output_file $flow_dir/7_eco_check_drc.rpt

# timing after the round
estimate_parasitics -global_routing
report_checks -path_delay max -digits 3 -format full_clock_expanded > $flow_dir/7_eco_timing.rpt
report_checks -path_delay min -digits 3 -format full_clock_expanded >> $flow_dir/7_eco_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
