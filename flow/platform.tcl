# PLATFORM FILES
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_names {fakeregfile_128x64}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# THRESHOLD FLAVOURS
# LVT comes first, so that flops, tie cells and the clock tree are LVT; SLVT is for repair.
set flavours {L SL}
set cell_lefs [lmap vt $flavours { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# Liberty of one corner (SS, TT or FF) for the flavours given, cells first and macros last.
proc corner_libs {corner {vts {L SL}}} {
  global lib_dir macro_libs
  set files {}
  foreach vt $vts {
    set tag ${vt}VT
    lappend files $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return [concat $files $macro_libs]
}

# CELLS KEPT OUT
# DFFHQx4 has Q and no scan twin, the negative-edge and reset flops have no place in a
# full-scan design, and scan flops and clock gates come only from the swap and the RTL.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
  SDF* ICG*
}
