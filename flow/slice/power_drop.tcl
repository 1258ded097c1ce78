source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# TYPICAL CORNER
# Power is taken at TT, which flow/load.tcl does not load, so this session reads
# the TT libraries alone. The database keeps the layer resistances that the flow
# set, and setRC.tcl is not sourced again.
set typical_volts 0.70                 ;# nominal voltage of the TT libraries
foreach lib [corner_libs TT] { read_liberty $lib }
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# A layout before the clock tree has its clock ideal, with the constraints'
# transition, since the unbuffered clock net's slew would swamp the flops' power.
set clock_tree_built [expr {!([info exists ::env(CLOCK)] && $::env(CLOCK) eq "ideal")}]
read_sdc $::env(SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "CLOCK ideal, before the tree"
}

# PARASITICS
# The kit has one set of extraction rules, which serves TT too. A SPEF older than
# the database is extracted again. A layout before detailed routing has its wires
# estimated from the placement, with the layer values that the flow set.
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(IN_DB)]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    write_spef $spef
  }
  read_spef $spef
  puts "PARASITICS extracted, $spef"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS estimated from the placement"
} else {
  error "PARASITICS neither SPEF nor PARASITICS=placement given"
}

# ACTIVITY
# Pins of the clock network take the clock's own activity whatever the dump says.
# Every other pin must take its activity from the dump, or the power would rest
# on propagated estimates.
set vcd $::env(ACTIVITY)
if {![file exists $vcd]} {
  error "ACTIVITY file missing: $vcd"
}
read_vcd -scope $::env(SCOPE) -nets $vcd
set origins {}
foreach pin [get_pins -hierarchical *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
set clock_pins [expr {[dict exists $origins clock] ? [dict get $origins clock] : 0}]
set dumped [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set data_pins [expr {[tcl::mathop::+ {*}[dict values $origins]] - $clock_pins}]
set dumped_pct [expr {$data_pins ? 100.0 * $dumped / $data_pins : 0.0}]
puts [format "ACTIVITY %s scope %s pins %d from_dump %d percent %.2f clock_pins %d" \
  $vcd $::env(SCOPE) $data_pins $dumped $dumped_pct $clock_pins]
if {$dumped_pct < $::env(MIN_DUMPED_PCT)} {
  error [format "ACTIVITY the dump gives %.2f%% of the pins, under %s%%" $dumped_pct $::env(MIN_DUMPED_PCT)]
}

# POWER
# Each register file adds the power that the sign-off limits state for it, above
# its Liberty view, to the total and to its own current in the drop analysis.
proc power_rows {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set pattern {"([^"]+)"[:,\s\{]*"internal": N,\s*"switching": N,\s*"leakage": N,\s*"total": N}
  set rows {}
  foreach {match name internal switching leakage total} \
    [regexp -all -inline [string map {N ([-+0-9.eE]+)} $pattern] $text] {
    dict set rows $name [dict create internal $internal switching $switching leakage $leakage total $total]
  }
  return $rows
}

report_power
report_power -format json -digits 6 > $out_dir/power.json
set groups [power_rows $out_dir/power.json]
if {![dict exists $groups Total]} {
  error "POWER no total in $out_dir/power.json"
}
set macro_extra_w [expr {$::env(MACRO_MW) / 1000.0}]
set macros [get_cells -filter "ref_name == $macro_master"]
set macros_w 0.0
foreach macro $macros {
  report_power -instances $macro -format json -digits 6 > $out_dir/macro.json
  set row [lindex [dict values [power_rows $out_dir/macro.json]] 0]
  set macro_w [expr {[dict get $row total] + $macro_extra_w}]
  set_pdnsim_inst_power -inst [get_full_name $macro] -power $macro_w
  set macros_w [expr {$macros_w + $macro_w}]
}
set total_w [expr {[dict get $groups Total total] + [llength $macros] * $macro_extra_w}]
foreach group {Sequential Combinational Clock} {
  puts [format "POWER %s_mw %.3f" [string tolower $group] [expr {1000 * [dict get $groups $group total]}]]
}
puts [format "POWER register_files_mw %.3f count %d extra_each_mw %s" \
  [expr {1000 * $macros_w}] [llength $macros] $::env(MACRO_MW)]
puts [format "POWER leakage_mw %.3f" [expr {1000 * [dict get $groups Total leakage]}]]
puts [format "POWER total_mw %.3f" [expr {1000 * $total_w}]]

# SUPPLY POINTS
# The slice is fed over its supply pins, the M6 straps, as the top's grid feeds
# it. A point sits on every via from M5 into a pin shape, where all current
# enters the strap, so the whole shape is held at the supply.
proc write_sources {net_name volts file_name} {
  global block dbu
  set net [$block findNet $net_name]
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pin_boxes $box }
    }
  }
  set file [open $file_name w]
  set points 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach pin $pin_boxes {
        if {[$via getTopLayer] ne [$pin getTechLayer]} continue
        if {$x < [$pin xMin] || $x > [$pin xMax] || $y < [$pin yMin] || $y > [$pin yMax]} continue
        set size [expr {min([$pin getDX], [$pin getDY]) / double($dbu)}]
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $size $volts]
        incr points
        break
      }
    }
  }
  close $file
  puts [format "SOURCES %s %d points on %d pin shapes" $net_name $points [llength $pin_boxes]]
  if {$points == 0} {
    error "SOURCES none on $net_name"
  }
}

# DROP
# The worst drop is read from the voltage at every instance pin of the net.
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $typical_volts : 0.0}]
  write_sources $net $volts $out_dir/$net.vsrc
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv
  set worst -1.0
  set file [open $out_dir/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set place "$instance ($x, $y)"
    }
  }
  close $file
  if {$worst < 0} {
    error "DROP no pins in $out_dir/$net.voltage.csv"
  }
  puts [format "DROP %s worst_mv %.3f percent %.4f of %.2f V at %s" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $typical_volts}] $typical_volts $place]
}
