# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Name the clock of every scan flop.
set flop_clock {}
foreach clock {clk_core pclk clk_fab} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[dict exists $flop_clock $inst]} { error "scan: [$inst getName] has two clocks" }
    dict set flop_clock $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $flop_clock $inst]} { error "scan: [$inst getName] has no clock" }
}

# Find the one scan flop whose D pin alone reads a net, if there is one.
proc sole_flop_reader {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set readers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $readers] != 1} { return "" }
  set iterm [lindex $readers 0]
  if {[[$iterm getMTerm] getName] ne "D" || [[$iterm getInst] findITerm SCD] eq "NULL"} { return "" }
  return [$iterm getInst]
}

# Keep each synchroniser whole: a flop that takes a foreign clock's data or a constant leads straight to the stages that
# follow it, so that no chain runs through or ends on a first stage. A spare register takes its D from a tie cell, so
# it becomes an item of its own that never closes a chain either.
set in_group {}
set items {}
foreach {inst clock} $flop_clock {
  if {[dict exists $in_group $inst]} continue
  set source ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
  }
  set foreign [expr {$source ne "" && ([dict exists $flop_clock $source] && [dict get $flop_clock $source] ne $clock
                                       || [string match *conb* [[$source getMaster] getName]])}]
  if {!$foreign} continue
  set group [list $inst]
  while {[set next [sole_flop_reader [[[lindex $group end] findITerm Q] getNet]]] ne "" && [dict get $flop_clock $next] eq $clock} {
    lappend group $next
  }
  foreach member $group { dict set in_group $member 1 }
  lappend items [list $clock $group 1]
}
set spares [llength [lsearch -all -glob [lmap item $items { [lindex $item 1 0] getName }] spare_*]]
set synchronisers [expr {[llength $items] - $spares}]
foreach {inst clock} $flop_clock {
  if {![dict exists $in_group $inst]} { lappend items [list $clock [list $inst] 0] }
}
puts "scan: [dict size $flop_clock] flops, $spares of them spare, $synchronisers synchroniser groups kept whole"

# Order one chain as a loop from its ports: out along the upper half of its band, back along the lower half.
proc order_band {band eastward} {
  set by_y [lsort -real -index 1 $band]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set out_order [expr {$eastward ? "-increasing" : "-decreasing"}]
  set back_order [expr {$eastward ? "-decreasing" : "-increasing"}]
  concat [lsort -real -index 0 $out_order $upper] [lsort -real -index 0 $back_order $lower]
}

# Connect a chain: scan input to the first SCD, each Q to the next SCD, the last Q to the scan output's driver.
proc stitch {name ports band eastward} {
  global block db
  lassign $ports input output
  set previous [[$block findBTerm $input] getNet]
  set length 0
  set spares 0

  # Move the nearest plain flop to the end if a synchroniser's first stage would close the chain.
  set ordered [order_band $band $eastward]
  if {[lindex $ordered end 3]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      if {![lindex $ordered $index 3]} break
    }
    if {$index < 0} { error "scan: chain $name holds only synchronisers" }
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
  }
  foreach entry $ordered {
    foreach inst [lindex $entry 2] {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"] }
      set previous [$q getNet]
      incr length
      if {[string match spare_* [$inst getName]]} { incr spares }
    }
  }
  set out_net [[$block findBTerm $output] getNet]
  set driver [lindex [lmap iterm [$out_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2}} {
    error "scan: $output is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {![llength [lmap iterm [$tie_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $name from $input to $output, $length flops, $spares spare"
}

# Place each item at its first flop.
proc located {clock} {
  global items
  set found {}
  foreach item $items {
    lassign $item item_clock group foreign
    if {$item_clock ne $clock} continue
    set box [[lindex $group 0] getBBox]
    lappend found [list [$box xMin] [$box yMin] $group $foreign]
  }
  return $found
}

# Split clk_core into four bands of equal flop count, north to south, each a chain that starts and ends on the west edge.
set core_items [lsort -real -decreasing -index 1 [located clk_core]]
set total 0
foreach entry $core_items { incr total [llength [lindex $entry 2]] }
set bands {{} {} {} {}}
set count 0
foreach entry $core_items {
  set band [expr {min(3, $count * 4 / $total)}]
  lset bands $band [concat [lindex $bands $band] [list $entry]]
  incr count [llength [lindex $entry 2]]
}
for {set chain 0} {$chain < 4} {incr chain} {
  stitch core_$chain [list "scan_core_in\[$chain\]" "scan_core_out\[$chain\]"] [lindex $bands $chain] 1
}

# The pclk and clk_fab chains start and end on the east edge.
stitch pclk {scan_pclk_in scan_pclk_out} [located pclk] 0
stitch fab {scan_fab_in scan_fab_out} [located clk_fab] 0
