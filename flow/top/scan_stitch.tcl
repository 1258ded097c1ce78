source flow/load.tcl

# CLOCK DOMAINS
# A flop belongs to the port whose clock reaches its CLK pin, through any clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      foreach input {CLK A} {
        set pin [$gate findITerm $input]
        if {$pin ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

set scan_masters [lmap {plain scan} $scan_pairs { set scan }]
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach port [dict keys $domains] {
  if {$port ni [dict keys $scan_domains]} { error "[llength [dict get $domains $port]] scan flops on the clock '$port', which has no chain" }
}

# Hands the port's net to the new driver, and removes the constant that drove it.
proc drive_port {port net} {
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads]} break
    set drivers [lmap iterm [$old getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    odb::dbNet_destroy $old
    set old NULL
    foreach driver $drivers {
      set inputs [lmap iterm [$driver getITerms] { if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue; $iterm getNet }]
      odb::dbInst_destroy $driver
      foreach net $inputs { if {$net ne "NULL"} { set old $net } }
    }
  }
}

# CHAINS BY LOCATION
# Each domain's flops are cut into equal columns from west to east. A chain runs
# north along the western half of its column and back south along the eastern
# half, so that it starts and ends by the scan pins on the south edge. QN feeds
# the next SI, so the data inverts at every flop.
set lengths {}
dict for {port bits} $scan_domains {
  set flops [lsort -integer -index 1 [lsort -integer -index 2 [dict get $domains $port]]]
  set total [llength $flops]
  set chains [llength $bits]
  if {$total < $chains} { error "$total scan flops on $port for $chains chains" }
  foreach bit $bits chain [lsearch -all $bits *] {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set west [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $column $half end]]

    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach flop [concat $west $east] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_port [$block findBTerm "scan_out\[$bit\]"] $previous
    lappend lengths "$bit:[expr {$last - $first + 1}]"
  }
}
puts "SCAN chains of $lengths flops"

save_stage 6_scan_stitch
