# Flow settings

set flow_dir $::env(FLOW_DIR)

# Source the tool's own settings for a step, from the folder that the make include names, where it has a file for it.
proc stage_hook {name} {
  if {![info exists ::env(STAGE_HOOKS)]} return
  set path $::env(STAGE_HOOKS)/$name.tcl
  if {[file exists $path]} { uplevel #0 [list source $path] }
}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_names {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# Load the slow and the fast corner, so that every repair sees setup and hold. The SRAMs have one typical view, which
# serves both.
define_corners slow fast
read_liberty -corner slow $cell_root/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_root/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach name $macro_names {
  read_liberty -corner slow $flow_dir/macros/$name.lib
  read_liberty -corner fast $flow_dir/macros/$name.lib
}
# Leave out and2_0, whose poly-cut shape lies within the npc.2 spacing of an abutting o21ai_0 or and2_0 on the
# left, which the layout decks flag and the router does not see.
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# placement and routing settings
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set signal_layers met1-met4
set clock_layers met1-met4
set place_density 0.55
set flow_max_fanout 24

# Put each placed cell of no group into the region that holds its centre, after each repair that adds cells and before
# each legalisation. Port, repair and clock buffers join no group when they are made, and legalisation, also the one
# inside timing repair, otherwise moves them out of every region, so that a buffer on an SRAM output beside its pin
# ended 290 um away.
proc claim_region_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region_box $boxes {
      lassign $region_box x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "legalise: $count cells joined the region they stand in"
}

# Buffer each SRAM output whose farthest load lies more than reach um from its pin, just outside the macro's keep-out
# beside the pin, so that the macro drives a short stub only; the buffers' names begin with the prefix. The output
# limit of 27.6 fF allows about 150 um of wire, and repair had buffered presum outputs 280 um away, at the edges of the
# west end's region.
proc buffer_sram_outputs {reach prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      set farthest 0.0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_box [[$load getInst] getBBox]
        set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu}]
        set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu}]
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
      }
      if {$farthest <= $reach} continue
      set edges [list [expr {$y - [$box yMin] / $dbu}] 0 -15 [expr {[$box yMax] / $dbu - $y}] 0 15 \
        [expr {$x - [$box xMin] / $dbu}] -15 0 [expr {[$box xMax] / $dbu - $x}] 15 0]
      lassign [lrange [lsort -real -stride 3 -index 0 $edges] 1 2] dx dy
      set name ${prefix}_[incr count]
      insert_buffer -net [get_nets [[$iterm getNet] getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -buffer_name $name -net_name ${name}_net -location [list [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  puts "legalise: $count SRAM outputs buffered beside their pins"
}
