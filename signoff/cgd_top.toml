include = "signoff/cgd_top_common.toml"
design = "designs/cgd_top.json"

[vars]
slice_dir = "build/cgd_slice"
slice_report = "build/signoff_slice/report.json"

[files]
synth = "build/cgd_top/synth.v"
def = "build/cgd_top/11_final.def"
gds = "build/cgd_top/final.gds"
