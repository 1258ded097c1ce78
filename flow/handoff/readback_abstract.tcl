source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set view_dir $::env(VIEW_DIR)
set corners $::env(CORNERS)
set faults {}

# ABSTRACT
read_lef $tech_lef
read_lef $view_dir/$design.lef
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} { lappend masters $master }
  }
}
if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $design} {
  error "$view_dir/$design.lef: [llength $masters] block macros, where $design alone is expected"
}
set master [lindex $masters 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins {}
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supplies
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set layers {}
foreach box [$master getObstructions] { dict incr layers [[$box getTechLayer] getName] }
puts [format "READBACK LEF %s: macro %s %.3f x %.3f um, %d signal pins and %d supply pins, obstructions on %s" \
  $design.lef [$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [dict size $lef_pins] $supplies [join [dict keys $layers] " "]]

# TIMING MODELS
# Each corner's model must hold the one cell, with the abstract's signal pins
# in the same directions.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $view_dir/${design}_$corner.lib
}
foreach corner $corners {
  set library ${design}_$corner
  set cells [get_lib_cells -quiet $library/*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
    lappend faults "$library holds [llength $cells] cells, where $design alone is expected"
    continue
  }
  set cell [lindex $cells 0]
  set lib_pins {}
  set clocks 0
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
    if {[get_property $pin is_clock]} { incr clocks }
  }
  foreach {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend faults "$library lacks pin $name"
    } elseif {[dict get $lib_pins $name] ne $direction} {
      lappend faults "$library pin $name is [dict get $lib_pins $name], the abstract's $direction"
    }
  }
  foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} { lappend faults "$library pin $name is not in the abstract" }
  }
  puts [format "READBACK LIB %s: 1 cell %s, area %.1f um2, %d pins (%d clock)" \
    $library [get_name $cell] [get_property $cell area] [dict size $lib_pins] $clocks]
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "FAULT $fault" }
  error "the abstract and the timing models disagree in [llength $faults] places"
}
puts "READBACK ABSTRACT PASS"
