# Floorplan stage

source flow/settings.tcl

# design
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
foreach name $macro_names { read_lef $flow_dir/macros/$name.lef }
read_verilog $flow_dir/synth.v
link_design dph_top
source flow/scan_swap.tcl
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# die and rows
source $flow_dir/die.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# macros
source $flow_dir/macro_places.tcl
foreach place $macro_places {
  lassign $place pattern master x y orientation
  set found [get_cells $pattern]
  if {[llength $found] != 1 || [get_property [lindex $found 0] ref_name] ne $master} {
    error "floorplan: $pattern must match one $master, found [llength $found]"
  }
  set name [get_full_name [lindex $found 0]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "floorplan: $name at $x $y $orientation"
}

# Keep cells out of a band round each macro, which global placement would otherwise enter.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Cover the channels between macros with soft blockages, so that their mouths stay open for routes.
foreach box $channel_boxes {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
}

# Return the loads of a net as instances, its driver left out.
proc net_load_insts {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; $iterm getInst }
}

# Return the instances that a region's words name: a pattern of register names, the registers on a clock port
# (clock:NAME) or those behind a clock gate (gate:NAME).
proc region_members {word} {
  global block
  if {[regexp {^clock:(.+)$} $word -> name]} { return [net_load_insts [$block findNet $name]] }
  if {[regexp {^gate:(.+)$} $word -> name]} {
    return [net_load_insts [[[$block findInst $name.u_cell] findITerm GCLK] getNet]]
  }
  lmap cell [get_cells -quiet $word] { $block findInst [get_full_name $cell] }
}

# Keep the registers of the units that the floorplan places in their regions. A register joins the first region
# that names it.
set owner {}
set logic_regions {}
foreach unit_region $unit_regions {
  lassign $unit_region name x1 y1 x2 y2 words
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach word $words {
    if {$word eq "logic"} { lappend logic_regions $name; continue }
    foreach inst [region_members $word] {
      if {[[$inst getMaster] isBlock] || [dict exists $owner [$inst getName]]} continue
      dict set owner [$inst getName] $name
      $group addInst $inst
      incr members
    }
  }
  dict set region_groups $name $group
  puts [format "floorplan: %d cells kept in %s, x %.0f to %.0f um" $members $name $x1 $x2]
}

# Return the regions of the registers, macros and clock gates that a logic cell reaches forwards, or that reach it
# backwards, through other logic; a port counts as no region and an unkept register as "free".
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && ![string match *dlclkp* [$master getName]]}
}
proc reached {inst direction} {
  global owner reach
  set key [$inst getName],$direction
  if {[info exists reach($key)]} { return $reach($key) }
  set reach($key) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set output [$iterm isOutputSignal]
    if {$output != ($direction eq "forward")} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == $output} continue
      set next [$other getInst]
      if {[is_logic $next]} {
        lappend found {*}[reached $next $direction]
      } elseif {[dict exists $owner [$next getName]]} {
        lappend found [dict get $owner [$next getName]]
      } else {
        lappend found free
      }
    }
  }
  set reach($key) [lsort -unique $found]
}

# Keep a logic cell with its region where that region alone feeds it and reads it, so that a fenced unit keeps the
# logic between its registers. Left outside, that logic is legalised round the fence, far from its registers.
set kept {}
foreach inst [$block getInsts] {
  if {![is_logic $inst] || [[$inst getMaster] getType] ne "CORE"} continue
  set forward [reached $inst forward]
  set backward [reached $inst backward]
  if {[llength $forward] != 1 || [lindex $forward 0] ni $logic_regions} continue
  set name [lindex $forward 0]
  if {[llength $backward] > 1 || ([llength $backward] == 1 && [lindex $backward 0] ne $name)} continue
  [dict get $region_groups $name] addInst $inst
  dict incr kept $name
}
dict for {name count} $kept { puts "floorplan: $count logic cells kept with $name" }

# Place the pins where release 1.1.1 has them.
source $flow_dir/pin_places.tcl
foreach pin $held_pins {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
}

# Cut the rows under each macro's keep-out, then tap the rows that remain.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/power_grid.tcl

# clock gates and their enable registers
source flow/gate_places.tcl

# spare gates and registers
source flow/spare_cells.tcl

# checks
source flow/floorplan_checks.tcl

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
