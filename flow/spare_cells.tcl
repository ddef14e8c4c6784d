# Spare cells

# region boxes, with the crossing between the Doppler region and the east end
set spare_boxes {}
foreach unit_region $unit_regions {
  lassign $unit_region name x1 y1 x2 y2
  dict set spare_boxes $name [list $x1 $y1 $x2 $y2]
}
lassign [dict get $spare_boxes doppler] doppler_west y1 doppler_east y2
dict set spare_boxes crossing [list $doppler_east $y1 [lindex [dict get $spare_boxes east_end] 0] $y2]

# The register file's clusters lie in the east end but are named spare_regs_<n>, so that their pclk registers are
# told apart from the east end's clk_fab ones.
dict set spare_boxes regs [dict get $spare_boxes east_end]

# Place the clusters by region: the place as shares of the region's width and height, and the gate whose net clocks
# the cluster's register, clock:NAME for a free-running clock net, or none. The west end's registers sit in the two
# densest patches of presum registers, because the presum clones run on the free-running side and a clone of spares
# alone would toggle at idle. Those of the Doppler region sit with the registers of their own gate, and those of the
# east end with the clk_fab side of the FIFO. The crossing holds no registers, so it has no gated clock and takes
# gates alone.
set spare_clusters {
  {west_end 0.30 0.42 u_gate_presum}
  {west_end 0.88 0.42 u_gate_presum}
  {west_end 0.40 0.75 {}}
  {west_end 0.70 0.92 {}}
}
for {set bank 0} {$bank < 8} {incr bank} {
  foreach region [list bank_$bank bank_${bank}_write] {
    lappend spare_clusters [list $region 0.25 0.5 u_gate_bank_$bank] [list $region 0.75 0.5 u_gate_bank_$bank]
  }
}
lappend spare_clusters {doppler 0.65 0.22 u_gate_window} {doppler 0.45 0.30 u_gate_fft_a} {doppler 0.40 0.55 u_gate_fft_b} \
  {doppler 0.30 0.70 u_gate_peak} {doppler 0.80 0.90 u_gate_fifo} \
  {crossing 0.50 0.20 {}} {crossing 0.50 0.50 {}} {crossing 0.50 0.80 {}} \
  {east_end 0.30 0.58 u_gate_fab} {east_end 0.60 0.72 u_gate_fab} {east_end 0.50 0.20 {}} {east_end 0.50 0.92 {}}

# Put four register file clusters on the free-running pclk, in the patches of its synchronisers, of irq_q, of the
# control registers and of the reset synchroniser, where the pclk tree runs anyway. Put two more behind the
# u_gate_irq_mask and u_gate_flags gates, among the registers that those gates clock. Those registers sit about
# 100 um north of their gates, so the clusters follow the registers rather than the gates.
lappend spare_clusters {regs 0.20 0.37 clock:pclk} {regs 0.27 0.53 clock:pclk} {regs 0.37 0.61 clock:pclk} \
  {regs 0.90 0.50 clock:pclk} {regs 0.13 0.50 u_regs.u_gate_irq_mask} {regs 0.19 0.49 u_regs.u_gate_flags}

# cluster contents
set db [ord::get_db]
set spare_tie sky130_fd_sc_hd__conb_1
set spare_register sky130_fd_sc_hd__sdfxtp_1
set spare_fixed {inv_2 nand2_2 nor2_2}
set spare_complex {a21oi_2 o21ai_2 and2_2 or2_2}
set spare_last {mux2_2 buf_2}
set scan_enable [$block findNet scan_en]

# Place a tie cell near a point with a free site on each side, as the placer pads tie cells, stepping east past a
# tap or spare that touches it.
proc place_padded {inst x y} {
  global taken site_width
  for {set try 0} {$try < 20} {incr try} {
    $inst setPlacementStatus PLACED
    place_near $inst [expr {$x + 4 * $try * $site_width}] $y
    set box [$inst getBBox]
    set row [$box yMin]
    set left [expr {[$box xMin] - $site_width}]
    set right [expr {[$box xMax] + $site_width}]
    set others [lrange [dict get $taken $row] 0 end-1]
    set clear 1
    foreach span $others {
      lassign $span low high
      if {$low < $right && $high > $left} { set clear 0 }
    }
    if {$clear} {
      dict lappend taken $row [list $left [$box xMin]] [list [$box xMax] $right]
      return
    }
    dict set taken $row $others
  }
  error "spares: no padded site near [$inst getName]"
}

# Build each cluster round its point: the tie cell first, then the gates and the register. Every cell is placed FIRM,
# as the clock gates are, so that neither placer nor legaliser moves it: the clusters stay where they are spread, and
# a later change finds each spare where it was.
set spare_count 0
set spare_registers 0
set cluster_index 0
set region_clusters {}
foreach cluster $spare_clusters {
  lassign $cluster region share_x share_y clock
  lassign [dict get $spare_boxes $region] x1 y1 x2 y2
  set x [expr {round(($x1 + $share_x * ($x2 - $x1)) * $dbu)}]
  set y [expr {round(($y1 + $share_y * ($y2 - $y1)) * $dbu)}]
  dict incr region_clusters $region
  set prefix spare_${region}_[dict get $region_clusters $region]

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  place_padded $tie $x $y
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high

  # Tie the inputs of nor and or gates high and all others low, which holds a series stack off in each nand and
  # nor, their state of least leakage. Outputs stay open.
  set kinds [concat $spare_fixed [lindex $spare_complex [expr {$cluster_index % 4}]] [lindex $spare_last [expr {$cluster_index % 2}]]]
  foreach kind $kinds {
    set master [$db findMaster sky130_fd_sc_hd__$kind]
    set inst [odb::dbInst_create $block $master ${prefix}_[regsub {_\d+$} $kind ""]]
    place_near $inst $x $y
    set net [expr {[regexp {^(nor|or)} $kind] ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    incr spare_count
  }

  # Clock the register from its gate or clock net, with D low and SCE on scan_en; the stitch gives it SCD.
  if {$clock ne ""} {
    if {[regexp {^clock:(.+)$} $clock -> clock_name]} {
      set clock_net [$block findNet $clock_name]
      if {$clock_net eq "NULL"} { error "spares: no clock net $clock_name for $prefix" }
    } else {
      set gate_inst [$block findInst $clock.u_cell]
      if {$gate_inst eq "NULL"} { error "spares: no clock gate $clock for $prefix" }
      set clock_net [[$gate_inst findITerm GCLK] getNet]
    }
    set register [odb::dbInst_create $block [$db findMaster $spare_register] ${prefix}_reg]
    place_near $register $x $y
    [$register findITerm CLK] connect $clock_net
    [$register findITerm D] connect $low
    [$register findITerm SCE] connect $scan_enable
    incr spare_count
    incr spare_registers
  }
  incr cluster_index
}
global_connect
puts "spares: $spare_count cells, $spare_registers of them registers, in $cluster_index clusters over\
  [dict size $region_clusters] regions"
