source flow/platform.tcl

# PICTURE OF A STAGE
# Cells, macros, the M6 straps and the band's obstruction.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)
save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Layers/M6 true} \
  -display_option {Misc/Instances/* true} \
  $::env(PICTURE)
