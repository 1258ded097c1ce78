# The slice's GDS as the top takes it.
# klayout -zz -r flow/slice/view_gds.py -rd layout=11_final.gds -rd out=final.gds \
#   -rd pins="MACRO=MACRO.lef ..."
#
# The layout tool names the vias that it generates by their layers and shape, and
# the top's own run names different vias the same. Each via cell takes the
# block's name in front, so that the two never meet in the top's GDS.
#
# A memory of the kit that has no layout (the register files) stands in the
# layout tool's GDS as an empty cell. The slice's own sign-off draws such a black
# box's LEF pins under the router's wires, but the top's takes the slice's GDS as
# it stands, where the router's M4 patches and the grid's vias then end on no
# metal. The view draws each listed macro's LEF pins, signal and supply, into
# its empty cell, so that both levels see the same metal where the router's
# wires and the grid's vias end. In the kit's LEF of the register file each M4
# supply stripe starts 24 nm from the signal pins' column, under the deck's
# 40 nm spacing; the slice's own drc passes there, the top's reads it (run
# drc_view_pins). The memory's own layout replaces that cell when it exists.
import re

import pya

# The kit's GDS layers for drawn metal (its layer map for LEF and DEF)
METAL = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def lef_pins(path, macro):
    """Each pin's rectangles in um, as (pin, layer, x1, y1, x2, y2), from MACRO's PIN blocks."""
    text = open(path).read()
    start = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$", text, re.M)
    if start is None:
        raise RuntimeError(f"{path}: no MACRO {macro}")
    end = re.search(rf"^\s*END\s+{re.escape(macro)}\s*$", text[start.end():], re.M)
    if end is None:
        raise RuntimeError(f"{path}: MACRO {macro} has no END")
    body = text[start.end():start.end() + end.start()]
    rects = []
    pin = None
    layer = None
    for number, line in enumerate(body.splitlines()):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, layer = words[1], None
        elif words[0] == "OBS":
            pin, layer = None, None
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin, layer = None, None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer not in METAL:
                raise RuntimeError(f"{path}: pin {pin} of {macro} on layer {layer}, which has no GDS layer here")
            if len(words) != 6 or words[5] != ";":
                raise RuntimeError(f"{path}: unread RECT of pin {pin} in {macro}: {line.strip()}")
            rects.append((pin, layer) + tuple(float(word) for word in words[1:5]))
        elif pin is not None and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
            raise RuntimeError(f"{path}: unread line in pin {pin} of {macro}: {line.strip()}")
    if not rects:
        raise RuntimeError(f"{path}: MACRO {macro} has no pin rectangles")
    return rects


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

for entry in pins.split():
    macro, lef = entry.split("=", 1)
    cell = gds.cell(macro)
    if cell is None:
        raise RuntimeError(f"{layout}: no cell {macro}")
    if not cell.bbox().empty():
        raise RuntimeError(f"{layout}: cell {macro} is not empty, so it has a layout of its own")
    placed = sum(1 for _ in cell.each_parent_inst())
    if placed == 0:
        raise RuntimeError(f"{layout}: cell {macro} is not placed")
    rects = lef_pins(lef, macro)
    for pin, layer, x1, y1, x2, y2 in rects:
        cell.shapes(gds.layer(METAL[layer], 0)).insert(pya.DBox(x1, y1, x2, y2))
    names = len({rect[0] for rect in rects})
    print(f"VIEW {macro}: {len(rects)} rectangles of {names} LEF pins drawn, {placed} instances")

# No time stamps, so that the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
gds.write(out, save)
print(f"VIEW {out}: {renamed} via cells renamed for {block}")
