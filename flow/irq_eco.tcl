# Metal-only ECO: registered interrupt

source flow/settings.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
stage_hook parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Note every cell with its master, place and orientation, which the change must leave as they are.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state]
puts "eco: [dict size $before] cells in the released layout"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc readers {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc master_kind {inst} {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""
}

# Nets whose wires are taken up and routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Find the OR of FLAGS & IRQ_MASK: walk back from the irq port through the port buffer and the buffers and inverters
# that repair put in front of it, to the first other cell. Its output net is the OR net, and the first cell after it
# starts the chain that the AND's output is to drive.
set or_net [[$block findBTerm irq] getNet]
set chain_input NULL
set inverters 0
while {1} {
  set source [driver $or_net]
  if {$source eq "NULL"} { error "eco: no driver on [$or_net getName]" }
  set inst [$source getInst]
  if {![regexp {^(clk)?(buf|inv)_\d+$} [master_kind $inst] -> - kind]} break
  if {$kind eq "inv"} { incr inverters }
  set chain_input [$inst findITerm A]
  set or_net [$chain_input getNet]
}
if {$chain_input eq "NULL" || $inverters % 2} {
  error "eco: irq is not driven through buffers and inverter pairs ($inverters inverters)"
}
set or_cell [[driver $or_net] getInst]
puts "eco: OR net [$or_net getName] from [$or_cell getName] ([master_kind $or_cell]), chain from\
  [[$chain_input getInst] getName] with $inverters inverters to the port"

# Take the east-end spare cluster with a register and a mux2 that lies nearest the OR.
set cluster ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_east_end_\d+)_reg$} [$inst getName] -> prefix]} continue
  if {[$block findInst ${prefix}_mux2] eq "NULL"} continue
  set reach [distance [centre $inst] [centre $or_cell]]
  if {$cluster eq "" || $reach < [lindex $cluster 1]} { set cluster [list $prefix $reach] }
}
if {$cluster eq ""} { error "eco: no east-end spare cluster with a register and a mux2" }
set prefix [lindex $cluster 0]
set register [$block findInst ${prefix}_reg]
set and_cell [$block findInst ${prefix}_mux2]
set low_net [[[$block findInst ${prefix}_tie] findITerm LO] getNet]
puts "eco: cluster $prefix, [expr {[lindex $cluster 1] / double($dbu)}] um from the OR"

# Clock the register from the nearest feed of the free-running pclk registers, a clkbuf_4 that the clock tree stage
# named clock_pclk_feed_N.
set feed ""
foreach inst [$block getInsts] {
  if {![string match clock_pclk_feed_* [$inst getName]] || [master_kind $inst] ne "clkbuf_4"} continue
  set reach [distance [centre $inst] [centre $register]]
  if {$feed eq "" || $reach < [lindex $feed 1]} { set feed [list $inst $reach] }
}
if {$feed eq ""} { error "eco: no clkbuf_4 feed of the free-running pclk registers" }
set feed_net [[[lindex $feed 0] findITerm X] getNet]
puts "eco: clock from [[lindex $feed 0] getName], [expr {[lindex $feed 1] / double($dbu)}] um away, with\
  [llength [readers $feed_net]] registers on it"

# Find the pclk domain's synchronised reset: the test-mode mux behind the second stage of the pclk reset synchroniser,
# and every net of the buffer tree after it. The AND takes the net of that tree with a pin nearest its select pin.
set second NULL
foreach inst [$block getInsts] {
  if {[string match {u_reset_sync_pclk.release_second_q*} [$inst getName]]} { set second $inst }
}
if {$second eq "NULL"} { error "eco: no second stage of the pclk reset synchroniser" }
set reset_root NULL
set queue [list [[$second findITerm Q] getNet]]
while {[llength $queue] && $reset_root eq "NULL"} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [readers $net] {
    set kind [master_kind [$iterm getInst]]
    if {[string match mux2* $kind]} { set reset_root [[[$iterm getInst] findITerm X] getNet]; break }
    if {[regexp {^(clk)?buf_} $kind]} { lappend queue [[[$iterm getInst] findITerm X] getNet] }
  }
}
if {$reset_root eq "NULL"} { error "eco: no test-mode mux after the pclk reset synchroniser" }
set select [[[driver $reset_root] getInst] findITerm S]
set select_net [$select getNet]
set inverters 0
while {![llength [$select_net getBTerms]]} {
  set source [[driver $select_net] getInst]
  if {![regexp {^(clk)?(buf|inv)_} [master_kind $source] -> - kind]} break
  if {$kind eq "inv"} { incr inverters }
  set select_net [[$source findITerm A] getNet]
}
if {$inverters % 2 || [lsearch -exact [lmap bterm [$select_net getBTerms] { $bterm getName }] test_mode] < 0} {
  error "eco: the mux after the pclk reset synchroniser is not selected by test_mode"
}
set reset_nets {}
set queue [list $reset_root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend reset_nets $net
  foreach iterm [readers $net] {
    if {[regexp {^(clk)?buf_|^bufbuf_} [master_kind [$iterm getInst]]]} {
      lappend queue [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set select_place [centre $and_cell]
set reset_net ""
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    set reach [distance [centre [$iterm getInst]] $select_place]
    if {$reset_net eq "" || $reach < [lindex $reset_net 1]} { set reset_net [list $net $reach] }
  }
}
puts "eco: reset from [[lindex $reset_net 0] getName], one of [llength $reset_nets] nets after [$reset_root getName],\
  [expr {[lindex $reset_net 1] / double($dbu)}] um from the AND"
set reset_net [lindex $reset_net 0]

# Open the router's session of edits, whose touched nets it routes again at its end.
global_route -start_incremental

# Take the register out of the clk_fab chain: the scan input that its Q fed, and any diode on that wire, move to the
# net that feeds its SCD.
set scan_in_net [[$register findITerm SCD] getNet]
set q_net [[$register findITerm Q] getNet]
foreach iterm [readers $q_net] {
  move_pin $iterm $scan_in_net
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$scan_in_net getName]"
}

# Put it into the pclk chain after the nearest pclk chain register whose next stage reads its Q on SCD directly but not
# on D, so that no synchroniser is split. The pclk chain is traced from its scan input.
proc next_scan_pin {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_*_out* [$bterm getName]]} { return [list port $bterm] }
    }
    foreach iterm [readers $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $iterm] }
    }
    foreach iterm [readers $net] {
      if {[regexp {^(clk)?(buf|inv|dlygate|dlymetal|dlybuf)} [master_kind [$iterm getInst]]]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
        }
      }
    }
  }
  error "eco: the scan path from [$net getName] ends nowhere"
}

proc trace_chain {input} {
  global block
  set flops {}
  lassign [next_scan_pin [[$block findBTerm $input] getNet]] kind next
  while {$kind eq "flop"} {
    lappend flops [$next getInst]
    lassign [next_scan_pin [[[$next getInst] findITerm Q] getNet]] kind next
  }
  return [list $flops [$next getName]]
}

set place [centre $register]
set after ""
foreach flop [lindex [trace_chain scan_pclk_in] 0] {
  set flop_net [[$flop findITerm Q] getNet]
  foreach iterm [readers $flop_net] {
    if {[[$iterm getMTerm] getName] ne "SCD"} continue
    set data [[$iterm getInst] findITerm D]
    if {$data eq "NULL" || [$data getNet] eq $flop_net} continue
    set reach [distance [centre $flop] $place]
    if {$after eq "" || $reach < [lindex $after 1]} { set after [list $flop $reach $iterm] }
  }
}
if {$after eq ""} { error "eco: no place in the pclk chain" }
lassign $after after - next_scan
set after_net [[$after findITerm Q] getNet]
move_pin $next_scan $q_net
move_pin [$register findITerm SCD] $after_net
puts "eco: $prefix register in the pclk chain after [$after getName], before [[$next_scan getInst] getName]"

# Rewire the register, the AND and the chain: D from the OR net, CLK from the feed, the mux2 as Q AND reset (A0 stays
# on the low tie), and the chain that drove the port from the OR now from the AND.
move_pin [$register findITerm D] $or_net
move_pin [$register findITerm CLK] $feed_net
move_pin [$and_cell findITerm A1] $q_net
move_pin [$and_cell findITerm S] $reset_net
set and_net [odb::dbNet_create $block irq_reset_and]
[$and_cell findITerm X] connect $and_net
move_pin $chain_input $and_net
if {[[$and_cell findITerm A0] getNet] ne $low_net} { error "eco: [$and_cell getName]/A0 is not on the low tie" }

# List the used spares, and count each chain from its scan input in the stitcher's form, free spares alone.
set used [open $flow_dir/used_spares.txt w]
puts $used "[$register getName]\tu_regs.irq_q"
puts $used "[$and_cell getName]\tirq reset AND"
close $used
foreach {name input} {core_0 scan_core_in[0] core_1 scan_core_in[1] core_2 scan_core_in[2] core_3 scan_core_in[3]
                      pclk scan_pclk_in fab scan_fab_in} {
  lassign [trace_chain $input] flops output
  set spares [llength [lsearch -all -glob [lmap flop $flops { if {$flop eq $register} continue; $flop getName }] spare_*]]
  puts "scan: chain $name from $input to $output, [llength $flops] flops, $spares spare"
}

# route the touched nets again, with bridges alone for antennas, since a diode would be a new cell
puts "eco: [llength $touched] nets to route: [join [lsort [lmap net $touched { $net getName }]]]"
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/8_irq_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas

# Stop if any cell was added, removed, moved, resized or turned.
set after_state [cell_state]
set changed {}
dict for {name state} $before {
  if {![dict exists $after_state $name] || [dict get $after_state $name] ne $state} { lappend changed $name }
}
dict for {name state} $after_state {
  if {![dict exists $before $name]} { lappend changed $name }
}
if {[llength $changed]} { error "eco: [llength $changed] cells changed: [lrange $changed 0 9]" }
puts "eco: every cell as released"

# checks
set antennas [check_antennas -report_file $flow_dir/8_irq_eco_antenna.rpt]
drt::check_drc -output_file $flow_dir/8_irq_eco_check_drc.rpt
puts "eco: $antennas antenna violations"

# timing on the routed wires
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins ${prefix}_mux2/X] -digits 3 -format full_clock_expanded \
  > $flow_dir/8_irq_eco_timing.rpt
report_checks -path_delay min -through [get_pins ${prefix}_mux2/X] -digits 3 -format full_clock_expanded \
  >> $flow_dir/8_irq_eco_timing.rpt
report_checks -path_delay max -to [get_pins ${prefix}_reg/D] -digits 3 -format full_clock_expanded \
  >> $flow_dir/8_irq_eco_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/8_irq_eco.odb
write_def $flow_dir/8_irq_eco.def
