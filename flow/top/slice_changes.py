#!/usr/bin/env python3
"""Shapes that a block's new abstract adds to its old one, and the top's nets near them.

Writes a Tcl file for the layout tool with two lists: changed_shapes, each
{LAYER x1 y1 x2 y2} in the block's own database units, and changed_nets, the
top's routed nets with a segment or via within --clearance of such a shape in any
placed copy of the block.
"""
import argparse
import collections
import re
import sys


def lef_block(path, name):
    """Size and obstruction rectangles (database units of 1/1000 um) of one macro."""
    size = None
    shapes = collections.defaultdict(set)
    inside = False
    in_obs = False
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words[0] == "RECT":
            shapes[layer].add(tuple(round(float(value) * 1000) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            break
    if size is None:
        raise SystemExit(f"{path}: no macro {name}")
    return size, shapes


def place(rect, origin, orient, size):
    """A rectangle of the block in die coordinates, for the DEF orientations."""
    x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FS":
            point = (x, height - y)
        else:
            raise SystemExit(f"orientation {orient} of a block is not handled")
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by))


def def_design(path, master):
    """Placed copies of the master, and each net's routed segments and vias by layer."""
    text = open(path).read()
    copies = []
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+" + re.escape(master) + r"\b[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        copies.append((match.group(1), (int(match.group(2)), int(match.group(3))), match.group(4)))
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    routes = collections.defaultdict(list)
    for statement in nets.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if "-" not in words:
            continue
        name = words[words.index("-") + 1]
        position = 0
        while position < len(words):
            if words[position] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                position += 1
                continue
            layer = words[position + 1]
            position += 2
            last = None
            while position < len(words) and words[position] not in ("NEW", "+"):
                word = words[position]
                if word == "(":
                    close = words.index(")", position)
                    values = words[position + 1:close]
                    if last is not None and len(values) == 4 and words[position - 1] == "RECT":
                        dx1, dy1, dx2, dy2 = (int(value) for value in values)
                        routes[name].append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    else:
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        if last is not None:
                            routes[name].append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                        else:
                            routes[name].append((layer, x, y, x, y))
                        last = (x, y)
                    position = close + 1
                    continue
                if re.match(r"^M\d+$", word) is None and word not in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL") \
                        and not word.isdigit() and last is not None:
                    # a via at the last point reaches the layer above
                    number = int(layer[1:])
                    routes[name].append((f"M{number + 1}", last[0], last[1], last[0], last[1]))
                position += 1
    return copies, routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--old-lef", required=True)
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--clearance", type=float, default=0.2, help="um")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    old_size, old_shapes = lef_block(options.old_lef, options.block)
    new_size, new_shapes = lef_block(options.new_lef, options.block)
    if old_size != new_size:
        raise SystemExit(f"{options.block}: size {new_size} differs from {old_size}")
    added = {layer: sorted(rects - old_shapes.get(layer, set()))
             for layer, rects in new_shapes.items() if re.match(r"^M\d+$", layer)}

    copies, routes = def_design(options.def_path, options.block)
    if not copies:
        raise SystemExit(f"{options.def_path}: no placed {options.block}")
    if not routes:
        raise SystemExit(f"{options.def_path}: no routed nets")
    clearance = round(options.clearance * 1000)
    near = collections.defaultdict(list)
    for _, origin, orient in copies:
        for layer, rects in added.items():
            for rect in rects:
                x1, y1, x2, y2 = place(rect, origin, orient, new_size)
                near[layer].append((x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance))
    bin_size = 10000
    bins = collections.defaultdict(list)
    for layer, boxes in near.items():
        for box in boxes:
            for column in range(box[0] // bin_size, box[2] // bin_size + 1):
                bins[layer, column].append(box)
    changed = set()
    for name, pieces in routes.items():
        for layer, x1, y1, x2, y2 in pieces:
            boxes = (box for column in range(x1 // bin_size, x2 // bin_size + 1) for box in bins.get((layer, column), ()))
            if any(x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2 for bx1, by1, bx2, by2 in boxes):
                changed.add(name)
                break

    with open(options.out, "w") as out:
        out.write(f"# Written by flow/top/slice_changes.py from {options.new_lef} against {options.old_lef}.\n")
        out.write("set changed_shapes {\n")
        for layer, rects in sorted(added.items()):
            for x1, y1, x2, y2 in rects:
                out.write(f"  {{{layer} {x1} {y1} {x2} {y2}}}\n")
        out.write("}\nset changed_nets {\n")
        for name in sorted(changed):
            out.write(f"  {{{name}}}\n")
        out.write("}\n")
    counts = " ".join(f"{layer} {len(rects)}" for layer, rects in sorted(added.items()))
    print(f"SLICE CHANGES {sum(len(r) for r in added.values())} shapes added ({counts}), "
          f"{len(changed)} nets near them in {len(copies)} copies, {len(routes)} routed nets read")


if __name__ == "__main__":
    sys.exit(main())
