source flow/load.tcl

# CHAINS BY LOCATION
# The scan flops are cut into equal chains by height, in bands from south to north.
# Each chain runs west along the upper half of its band and back east along the lower
# half, so it starts and ends near the pins on the east edge. QN feeds the next SI,
# so the data inverts at every flop.
set scan_masters [lmap {plain scan} $scan_pairs { set scan }]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]
if {$total < $scan_chains} { error "$total scan flops for $scan_chains chains" }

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

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [concat $upper $lower]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_port [$block findBTerm "scan_out\[$chain\]"] $previous
  lappend lengths [llength $order]
}
puts "SCAN $scan_chains chains of $lengths flops"

save_stage 6_scan_stitch
