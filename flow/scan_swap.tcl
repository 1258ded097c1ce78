source flow/load.tcl

# SCAN FLOPS
# Each flop becomes the kit's scan flop of the same drive, under the same name, with
# QN kept and SE on scan_en. The masters differ in their pins, so each flop is made
# anew. SI stays open until the chains are stitched after placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set index [lsearch -exact $scan_pairs [[$inst getMaster] getName]]
  if {$index < 0 || $index % 2} continue
  set skip 0
  foreach pattern $scan_exclude { if {[string match $pattern $name]} { set skip 1 } }
  if {$skip} continue

  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [$db findMaster [lindex $scan_pairs [expr {$index + 1}]]] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict keys $scan_pairs]} { incr plain }
}
puts "SCAN $swapped flops swapped, $plain plain flops left"

save_stage 4_scan_swap
