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

# Keep the registers of the units that the floorplan places in their regions.
foreach unit_region $unit_regions {
  lassign $unit_region name x1 y1 x2 y2 patterns
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      $group addInst [$block findInst [get_full_name $cell]]
      incr members
    }
  }
  puts [format "floorplan: %d cells kept in %s, x %.0f to %.0f um" $members $name $x1 $x2]
}

# pins
source $flow_dir/pin_places.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Cut the rows under each macro's keep-out, then tap the rows that remain.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/power_grid.tcl

# clock gates and their enable registers
source flow/gate_places.tcl

# checks
source flow/floorplan_checks.tcl

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
