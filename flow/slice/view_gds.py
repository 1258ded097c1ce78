# The slice's GDS as the top takes it.
# klayout -zz -r flow/slice/view_gds.py -rd layout=11_final.gds -rd out=final.gds
#
# The layout tool names the vias that it generates by their layers and shape, and
# the top's own run names different vias the same. Each via cell takes the
# block's name in front, so that the two never meet in the top's GDS.
import pya

gds = pya.Layout()
gds.read(layout)
tops = gds.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"{layout}: {len(tops)} top cells")
block = tops[0].name
renamed = 0
for cell in gds.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{block}_{cell.name}"
        renamed += 1
# No time stamps, so that the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
gds.write(out, save)
print(f"VIEW {out}: {renamed} via cells renamed for {block}")
