# Core reset tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reset_span 400.0

# Return the synchronised core reset: the output of the test bypass mux that reads the synchroniser's second stage,
# through any buffer that repair put between them.
proc reset_net {} {
  set pending [list [$::block findNet u_reset_sync_core.release_second_q]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *mux2* $master]} { return [[[$iterm getInst] findITerm X] getNet] }
      if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} { lappend pending [[[$iterm getInst] findITerm X] getNet] }
    }
  }
  error "reset: no bypass mux after u_reset_sync_core"
}

# Return the buffers that repair put behind a net, however deep.
proc net_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
    lappend found $inst {*}[net_buffers [[$inst findITerm X] getNet]]
  }
  return $found
}

# Return the centre of an instance in microns.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Split a list of {x y pin} items at the median of its longer side until each group holds at most limit items and
# spans at most span um each way.
proc split_groups {items limit span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && max($width, $height) <= $span || [llength $items] == 1} { return [list $items] }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]
}

# Insert a buffer in front of the given pins at a point, and return it as an item of the level above.
proc reset_buffer {master name x y pins} {
  set inst [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -location [list $x $y] -buffer_name $name \
    -net_name ${name}_net -load_pins_on_diff_nets]
  lappend ::reset_buffers $inst
  list $x $y "[get_full_name $inst]/A"
}

# Repeat the wire from a point to an item wherever it runs longer than the span, and return the item to drive.
proc repeat_link {item x y name} {
  lassign $item to_x to_y
  set hops [expr {int(ceil((abs($to_x - $x) + abs($to_y - $y)) / $::reset_span))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set share [expr {double($hop) / $hops}]
    set item [reset_buffer sky130_fd_sc_hd__buf_8 ${name}_repeat_$hop [expr {$to_x + ($x - $to_x) * $share}] \
      [expr {$to_y + ($y - $to_y) * $share}] [list [lindex $item 2]]]
    lappend ::reset_links [lindex $item 2]
  }
  return $item
}

# Drive each group from a buffer at its centre, the wire to each member repeated, and return the buffers as items.
proc buffer_groups {groups master level} {
  set items {}
  set index 0
  foreach group $groups {
    set name reset_${level}_[incr index]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set pins [lmap item $group { lindex [repeat_link $item $x $y $name] 2 }]
    lappend items [reset_buffer $master $name $x $y $pins]
  }
  return $items
}

# Take out the buffers that repair strung behind the reset, to build the tree on the final places of its pins.
set old_buffers [net_buffers [reset_net]]
if {[llength $old_buffers]} { remove_buffers [get_cells [lmap inst $old_buffers { $inst getName }]] }

# Build the tree from the leaves up, at most 20 reset pins within 200 um a leaf buffer and 8 leaf buffers a branch,
# with the root beside the mux and a repeater every 400 um between levels. Left to repair, the net grew into chains of
# up to 56 buffers whose recovery slack moved with every change of the clock tree, and leaf nets that reached a far
# pin still grew chains of 17. Repeaters 700 um apart left 1.19 ns of slew at the leaf inputs at ss.
set net [reset_net]
set leaves {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend leaves [concat [centre [$iterm getInst]] [list [$iterm getName /]]]
}
set reset_buffers {}
set reset_links {}
set leaf_items [buffer_groups [split_groups $leaves 20 200.0] sky130_fd_sc_hd__buf_8 leaf]
set branch_items [buffer_groups [split_groups $leaf_items 8 1e9] sky130_fd_sc_hd__buf_8 branch]
foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lassign [centre [$iterm getInst]] mux_x mux_y } }
set pins [lmap item $branch_items { lindex [repeat_link $item $mux_x $mux_y reset_root] 2 }]
reset_buffer sky130_fd_sc_hd__buf_16 reset_root $mux_x $mux_y $pins
puts "reset: [$net getName] drives [llength $leaves] pins through [llength $leaf_items] leaf and\
  [llength $branch_items] branch buffers, [llength $reset_links] repeaters, [llength $old_buffers] buffers removed"

# Keep the tree as built. Repair otherwise strings buffers along its long wires at every stage. The short leaf nets
# alone are left to repair.
set_dont_touch $reset_buffers
foreach inst $reset_buffers {
  if {[string match reset_leaf_* [get_name $inst]]} continue
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $inst]/X]]
}
