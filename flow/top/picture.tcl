set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_64x256.lef \
               $platform/lef/fakeram_256x128.lef {*}$::env(LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps, and the M9 straps that are the supply pins, would hide the
# cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}
# LAYERS, where given, names the only layers shown besides the cells.
set options {}
if {[info exists ::env(LAYERS)]} {
  set options {-display_option {Layers/* false} -display_option {Misc/Instances/* true}}
  foreach layer $::env(LAYERS) { lappend options -display_option [list Layers/$layer true] }
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
