# Clock gate places

# Collect the free stretches of each row once: rows less the taps already placed.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Place a cell at the free site nearest a point, searching outwards by rows and sites; used for every gate and register.
proc place_near {inst x y} {
  global taken row_spans site_width row_height
  set width [[$inst getMaster] getWidth]
  set row_y [expr {int(round(double($y) / $row_height)) * $row_height}]
  foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set try_y [expr {$row_y + $dy * $row_height}]
    if {![dict exists $row_spans $try_y]} continue
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set try_x [expr {(int($x / $site_width) + $sign * $step) * $site_width}]
        set inside 0
        foreach span [dict get $row_spans $try_y] {
          lassign $span low high orient
          if {$try_x >= $low && $try_x + $width <= $high} { set inside 1; break }
        }
        if {!$inside} continue
        set free 1
        if {[dict exists $taken $try_y]} {
          foreach span [dict get $taken $try_y] {
            lassign $span low high
            if {$try_x < $high && $try_x + $width > $low} { set free 0; break }
          }
        }
        if {!$free} continue
        $inst setOrient $orient
        $inst setLocation $try_x $try_y
        $inst setPlacementStatus FIRM
        dict lappend taken $try_y [list $try_x [expr {$try_x + $width}]]
        return
      }
    }
  }
  error "gates: no free site near [$inst getName]"
}

# Hold each gate and its enable register at the site that the floorplan gives, the register just west of the gate.
source $flow_dir/macro_places.tcl
foreach site $gate_sites {
  lassign $site name x y
  set gate [get_cells $name.u_cell]
  set enable [get_cells $name.enable_q*]
  if {[llength $gate] != 1 || [llength $enable] != 1} { error "gates: $name needs one u_cell and one enable_q" }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  place_near [$block findInst [get_full_name $gate]] $x $y
  place_near [$block findInst [get_full_name $enable]] [expr {$x - 12 * $site_width}] $y
  puts "gates: $name placed near [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

# Hold the presum macro's read registers over its read-data pins, in the first two rows past the keep-out, so that the
# read path keeps its full cycle for wire. Left to the placer, they sat among the adders and the path needed a chain of
# repair buffers.
set presum_macro [$block findInst [get_full_name [get_cells u_presum.*u_macro]]]
set keep_out_top [expr {[[$presum_macro getBBox] yMax] + round($macro_halo * $dbu)}]
for {set bit 0} {$bit < 32} {incr bit} {
  set register [get_cells "u_presum.stored_q\\\[$bit\\\]*"]
  set pin [$presum_macro findITerm "dout1\[$bit\]"]
  if {[llength $register] != 1 || $pin eq "NULL"} { error "gates: no single read register or pin for presum bit $bit" }
  if {[[$pin getBBox] yMax] != [[$presum_macro getBBox] yMax]} { error "gates: presum pin dout1\[$bit\] is not on the macro's top edge" }
  set inst [$block findInst [get_full_name $register]]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax] - [[$inst getMaster] getWidth]) / 2}]
  set y [expr {$keep_out_top + ($bit % 2 + 1) * $row_height}]
  place_near $inst $x $y
}
puts "gates: 32 presum read registers placed over the read-data pins"
