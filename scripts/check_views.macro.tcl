# Block views in an empty top

set view_dir $::env(VIEW_DIR)
set check_dir $::env(CHECK_DIR)
set corners $::env(MODEL_CORNERS)
set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set margin 100.0

# Read the kit, the block's abstract and its timing models, one corner each. The SRAMs' views are loaded only because
# the block's constraints derate them.
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
read_lef $view_dir/dph_top.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_root/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $view_dir/dph_top.$corner.lib
  foreach name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty -corner $corner $sram_lib_dir/${name}_TT_1p8V_25C.lib
  }
}
read_verilog $check_dir/views_top.v
link_design views_top

# Floor the top around the block and place it
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster dph_top]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts "macro: dph_top [format %.2f $width] x [format %.2f $height] um, class [$master getType]"
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site unithd
place_macro -macro_name u_block -location "$margin $margin" -orientation R0 -exact
set block [ord::get_db_block]
set instance [$block findInst u_block]
set outline [$instance getBBox]
set x [expr {double([$outline xMin]) / $units}]
set y [expr {double([$outline yMin]) / $units}]
puts "macro: u_block [$instance getPlacementStatus] at $x $y"

# Report every pin with its side of the outline, layers and span across that side
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  set shapes 0
  set layers {}
  set sides {}
  set low {}
  set high {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      incr shapes
      lappend layers [$layer getName]
      set x_min [expr {[$outline xMin] + [$box xMin]}]
      set x_max [expr {[$outline xMin] + [$box xMax]}]
      set y_min [expr {[$outline yMin] + [$box yMin]}]
      set y_max [expr {[$outline yMin] + [$box yMax]}]
      if {$x_min == [$outline xMin]} {
        lappend sides west
      } elseif {$x_max == [$outline xMax]} {
        lappend sides east
      } elseif {$y_min == [$outline yMin]} {
        lappend sides south
      } elseif {$y_max == [$outline yMax]} {
        lappend sides north
      } else {
        lappend sides inside
      }
      lappend low [expr {double($y_min - [$outline yMin]) / $units}]
      lappend high [expr {double($y_max - [$outline yMin]) / $units}]
    }
  }
  if {!$shapes} {
    puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] none none 0 0 0"
    continue
  }
  puts [format "pin %s %s %s %s %s %d %.3f %.3f" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
          [join [lsort -unique $layers] ,] [join [lsort -unique $sides] ,] $shapes \
          [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# Report the ports of each timing model
foreach corner $corners {
  foreach port [get_lib_pins dph_top_$corner/dph_top/*] {
    puts "model $corner [get_name $port] [get_property $port direction]"
  }
}

# Time the top through the block with the block's own functional constraints
read_sdc $view_dir/func.sdc
set block_pins [get_pins u_block/*]
foreach corner $corners {
  foreach side {max min} {
    set ends [find_timing_paths -corner $corner -path_delay $side -through $block_pins -sort_by_slack \
                -group_path_count 1]
    if {![llength $ends]} {
      puts "timing $corner $side none"
      continue
    }
    set worst [lindex $ends 0]
    puts [format "timing %s %s %.3f %s" $corner $side [expr {[$worst slack] * 1e9}] \
            [get_full_name [[$worst path] pin]]]
  }
  report_checks -corner $corner -path_delay min_max -through $block_pins -format full > \
    $check_dir/macro_paths.$corner.rpt
}
puts "macro: done"
