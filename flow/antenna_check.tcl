# Antenna check of a routed DEF

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set flow_dir $::env(FLOW_DIR)
set def_file $::env(ANTENNA_DEF)
set out $::env(ANTENNA_OUT)
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set diode_master sky130_fd_sc_hd__diode_2

# read the technology, the cells, the SRAM views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef [lsort [glob $flow_dir/macros/*.lef]] {
  read_lef $lef
}
read_def $def_file

# check every net
set count [check_antennas -report_file $out.rpt]

# Read each layer's limits against diffusion area and the diode's diffusion area from the LEF text, which the
# database gives no reader for.
set limits [dict create]
set layer ""
set file [open $tech_lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  foreach {kind keyword} {{Gate area} ANTENNADIFFAREARATIO {Side area} ANTENNADIFFSIDEAREARATIO} {
    if {$layer ne "" && [regexp "^\\s*$keyword\\s+PWL\\s+(.*);" $line -> points]} {
      dict set limits $layer $kind [regexp -all -inline {[-0-9.]+} $points]
    }
  }
}
close $file
set diode_area 0
set file [open $cell_lef]
set text [read $file]
close $file
set start [string first "MACRO $diode_master\n" $text]
if {$start >= 0} {
  regexp -start $start {ANTENNADIFFAREA\s+([0-9.]+)} $text -> diode_area
}

# The diffusion area at which a limit reaches a given ratio, on its piecewise-linear table.
proc area_for_ratio {points ratio} {
  set last [expr {[llength $points] - 4}]
  for {set i 0} {$i <= $last} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    if {$y1 > $y0 && ($ratio <= $y1 || $i == $last)} {
      return [expr {max($x0, $x0 + ($ratio - $y0) * ($x1 - $x0) / ($y1 - $y0))}]
    }
  }
  return [lindex $points end-1]
}

# Count the diodes that each pin over its ratio needs, with a tenth of the ratio in hand for the new wires. A limit
# that the table does not cover asks for one diode.
set margin 1.1
set needs [dict create]
set report [open $out.rpt]
set net ""
set pin ""
set layer ""
while {[gets $report line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    continue
  }
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    continue
  }
  if {![regexp {Required ratio:\s+([0-9.]+) \(([^)]+)\) \(VIOLATED\)} $line -> required kind]} {
    continue
  }
  set diodes 1
  if {[dict exists $limits $layer $kind] && $diode_area > 0} {
    set points [dict get $limits $layer $kind]
    set present [area_for_ratio $points $required]
    set wanted [area_for_ratio $points [expr {$ratio * $margin}]]
    set diodes [expr {max(1, int(ceil(($wanted - $present) / $diode_area)))}]
  }
  set key [list $net $pin]
  if {![dict exists $needs $key] || [dict get $needs $key] < $diodes} {
    dict set needs $key $diodes
  }
}
close $report

# List each pin as net, instance, pin and diode count. An instance name may hold a slash, so the pin is split off at
# the last one.
set list [open $out.txt w]
set total 0
dict for {key diodes} $needs {
  lassign $key net pin
  set slash [string last / $pin]
  puts $list [join [list $net [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end] $diodes] \t]
  incr total $diodes
}
close $list
puts "antenna: $count nets, [dict size $needs] pins over the ratio in $def_file, $total diodes wanted"
