source flow/platform.tcl

# PICTURE OF A STAGE
# Cells, macros, the band's obstruction and the layers in LAYERS, by default M6 alone,
# which shows the straps.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)
set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "M6"}]
set options {-display_option {Layers/* false} -display_option {Misc/Instances/* true}}
foreach layer $layers { lappend options -display_option [list Layers/$layer true] }
save_image -resolution 0.25 {*}$options $::env(PICTURE)
