source flow/load.tcl

# BUMP POINTS
# Pads of bump_size on a lattice of bump_pitch centred on the die, VDD and VSS
# alternating as on a checkerboard. Each pad feeds at three points along every
# M9 strap of its net whose middle lies under it. The points are written for
# the layout tool's drop analysis and as the lines of power.sources.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set m9 [$tech findLayer M9]
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

set half [expr {$bump_size / 2}]
set columns [expr {int(floor(($die_width / 2 - $half) / $bump_pitch))}]
set rows [expr {int(floor(($die_height / 2 - $half) / $bump_pitch))}]
set points {VDD {} VSS {}}
set pads {VDD 0 VSS 0}
for {set row -$rows} {$row <= $rows} {incr row} {
  for {set column -$columns} {$column <= $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$die_width / 2 + $column * $bump_pitch}]
    set y [expr {$die_height / 2 + $row * $bump_pitch}]
    dict incr pads $net
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) > $half - $m9_width / 2} continue
      foreach offset [list [expr {2 - $half}] 0 [expr {$half - 2}]] {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $low && $point_y <= $high} { dict lappend points $net [list $strap_x $point_y] }
      }
    }
  }
}

set sources [open $out_dir/power_sources.toml w]
dict for {net list} $points {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set file [open $out_dir/$net.vsrc w]
  foreach point $list { puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $m9_width $volts] }
  close $file
  puts $sources "sources.$net = \["
  foreach point $list { puts $sources [format "  \[\"M9\", %.3f, %.3f\]," {*}$point] }
  puts $sources "\]"
  puts [format "BUMPS %s: %d pads, %d points" $net [dict get $pads $net] [llength $list]]
}
close $sources

# DROP
# The platform gives M8 and M9 no resistance, which stops the analysis; they take
# the extraction rules' values. Activity is a flat estimate until the workload's.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimate_parasitics -placement
set_power_activity -input -activity $drop_activity
set_power_activity -input_port [get_ports scan_en] -activity 0
report_power -corner slow
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/${net}_voltage.csv
}
