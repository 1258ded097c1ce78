include = "signoff/cgd_top_common.toml"
name = "cgd_top_eco"
design = "designs/cgd_top_eco.json"

[vars]
slice_dir = "build/eco"
slice_report = "build/signoff_slice_eco/report.json"

[files]
synth = "build/cgd_top/synth.v"
def = "build/cgd_top_eco/11_final.def"
gds = "build/cgd_top_eco/final.gds"

# FROZEN LAYOUT
# The top starts from its own signed-off layout. Only the timing views of the
# slices changed, so the top's repair may size cells and add buffers, and every
# other cell in place stays where it stands. The except list names the cells
# that the repair resized and the legalizer moved; eco/top_except_list.py
# writes it from the two final DEFs.
[frozen]
start = "build/cgd_top/11_final.def"
keep = ["outline", "pins", "pin_order", "logic", "clock_tree", "placement"]
reason = "the slices' norm accumulators grew to 26 bits behind the same ports, which moves the slices' output timing only; the top's ECO rounds on the ECO views resized one buffer, which the legalizer moved with one neighbour by a site"
except = [
  "rebuffer81354",
  "rebuffer93498",
]
