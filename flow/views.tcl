# Hand-off views of one corner

set flow_dir $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work
set corner $::env(VIEW_CORNER)
set rc $::env(VIEW_RC)
set layout $flow_dir/$::env(VIEW_LAYOUT).odb
set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_names {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# Load one corner only, so that the timing view holds this corner's delays alone
read_liberty $cell_root/lib/sky130_fd_sc_hd__$corner.lib
foreach name $macro_names { read_liberty $flow_dir/macros/$name.lib }
read_db $layout
set block [ord::get_db_block]
read_spef $view_dir/dph_top.$corner.spef

# Read the functional constraints without the input drivers, which would count into every arc of the model
read_sdc $work_dir/func_model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name dph_top_$corner $work_dir/dph_top.$corner.lib

# Find the model's figures whose worst path passes an SRAM pin. The macros have a typical view only, so those
# figures are estimates at every corner.
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *]]
set estimates {}
foreach end [find_timing_paths -from [all_inputs] -through $sram_pins -group_path_count 1000 -endpoint_path_count 1] {
  lappend estimates "[get_full_name [lindex [[$end path] pins] 0]] arcs"
}
foreach end [find_timing_paths -through $sram_pins -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
  lappend estimates "[get_full_name [[$end path] pin]] arcs"
}
foreach clock [all_clocks] {
  set worst [lindex [find_timing_paths -from $clock -to $clock -sort_by_slack] 0]
  set worst_sram [lindex [find_timing_paths -from $clock -to $clock -through $sram_pins -sort_by_slack] 0]
  if {$worst_sram ne "" && [$worst_sram slack] <= [$worst slack]} {
    lappend estimates "[get_name $clock] minimum_period"
  }
}
set estimates [lsort -unique $estimates]
if {![llength $estimates]} { set estimates none }
puts "views: figures resting on the SRAM views at $corner: [join $estimates {, }]"

# Head the model with its source and the estimates
set channel [open $work_dir/dph_top.$corner.lib]
set model [read $channel]
close $channel
set channel [open $view_dir/dph_top.$corner.lib w]
puts $channel "/* dph_top timing model, functional mode, corner $corner with the kit's $rc extraction rules,"
puts $channel "   from [file tail $layout] and constraints/func.sdc without its set_driving_cell lines."
if {[string match tt_* $corner]} {
  puts $channel "   The SRAM macros have a typical view only, which was used at this corner. Figures whose worst"
} else {
  puts $channel "   The SRAM macros have a typical view only, which also stood in at this corner. Figures whose worst"
}
puts $channel "   path passes an SRAM pin are estimates: [join $estimates {, }]. */"
puts -nonewline $channel $model
close $channel
puts "views: wrote $view_dir/dph_top.$corner.lib"

# Write the corner-free views once, from the slow corner's session
if {$rc eq "max"} {
  # Check that the supply straps are the only metal on met5
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5"} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set strap_count 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
        incr strap_count
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pin_boxes} {
          error "views: met5 shape of [$net getName] at [$box xMin] [$box yMin] is no supply pin"
        }
      }
    }
  }
  puts "views: $strap_count met5 straps, all of them supply pins"

  # Block every used layer over the outline, then free met5, so that the chip can route between the straps, and drop
  # the wells, which are no routing layers
  write_abstract_lef -bloat_occupied_layers $work_dir/dph_top.abstract.lef
  set channel [open $work_dir/dph_top.abstract.lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
      set dropped [expr {$layer_name in {nwell pwell met5}}]
    }
    if {$in_obstruction && $dropped} continue
    lappend kept $line
  }
  set channel [open $view_dir/dph_top.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "views: wrote $view_dir/dph_top.lef"

  # Write the netlist without the fill and tap cells, and the one with supplies and every cell
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^sky130_fd_sc_hd__(fill|tapvpwrvgnd)_[0-9]+$} [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $view_dir/dph_top.v
  write_verilog -include_pwr_gnd $view_dir/dph_top.pg.v
  puts "views: wrote $view_dir/dph_top.v and $view_dir/dph_top.pg.v"
}
