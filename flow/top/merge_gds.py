# Merges the hardened blocks' GDS into the top's GDS.
# klayout -zz -r flow/top/merge_gds.py -rd top=TOP.gds -rd blocks="A.gds B.gds" -rd out=OUT.gds
#
# The layout tool writes the top with each block as an empty cell, which the
# block's own cell replaces. Every other cell that both files hold must be drawn
# alike (the kit's cells), so that it can serve both: the via cells that each
# level generates carry the level's name (see flow/slice/view_gds.py), because
# equal names had stood for different vias.
import pya


def drawing(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes += [(info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each()]
    children = [(instance.cell.name, str(instance.trans)) for instance in cell.each_inst()]
    return sorted(shapes), sorted(children)


layout = pya.Layout()
layout.read(top)

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for block in blocks.split():
    block_layout = pya.Layout()
    block_layout.read(block)
    names = [cell.name for cell in block_layout.top_cells()]
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            raise RuntimeError(f"{block}: the top has no cell {name}")
        if drawing(layout, cell) != ([], []):
            raise RuntimeError(f"{block}: the top's cell {name} is not empty")
    for cell in block_layout.each_cell():
        other = layout.cell(cell.name)
        if cell.name in names or other is None:
            continue
        if drawing(block_layout, cell) != drawing(layout, other):
            raise RuntimeError(f"{block}: cell {cell.name} is drawn differently in the top")
    layout.read(block, options)
    print(f"MERGED {block}: {', '.join(names)}")

# No time stamps, so that the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"WROTE {out}: {sum(1 for _ in layout.each_cell())} cells")
