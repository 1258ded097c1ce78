source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(IN_DB)
set block [ord::get_db_block]

# M6 BAND
# The band's obstruction only keeps the slice's own router off M6 there. The top routes
# its buses across the band, so the abstract takes the slice's real M6 shapes alone.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $band_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ABSTRACT
write_abstract_lef $out_dir/$design.lef
