# Floorplan checks

set block [ord::get_db_block]
set core [$block getCoreArea]

# Stop on a macro that leaves the core, is off the manufacturing grid or overlaps another.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "check: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "check: [$inst getName] is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { error "check: [$inst getName] is not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "check: [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros inside the core, on grid and apart"

# Stop on any supply pin that is left without a net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
if {$open_supplies} { error "check: $open_supplies supply pins unconnected" }
foreach net {VDD VSS} { check_power_grid -net $net }
puts "check: every supply pin is connected and both grids are whole"

# utilisation
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_master} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "check: utilisation %.1f%% of a %.1f x %.1f um core" [expr {100 * $cell_area / $core_area}] \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
