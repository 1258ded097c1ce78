#!/usr/bin/env python3
"""Report how much of each register file's pin edge the sign-off's drc windows cover.

Reads the macro placements from a DEF, the pin shapes from the macro's LEF and the
window layouts that a drc run left in its folder. Prints one line per folder and
macro, and fails when a folder holds no window or the DEF no register file.
"""
import argparse
import pathlib
import re
import sys

import klayout.db as db

VIA_LAYERS = {21, 25, 35, 45}


def pin_span(lef_path):
    size = None
    low, high, east = None, None, 0.0
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        if words[:1] == ["RECT"]:
            x1, y1, x2, y2 = map(float, words[1:5])
            if x1 == 0.0:
                low = y1 if low is None else min(low, y1)
                high = y2 if high is None else max(high, y2)
                east = max(east, x2)
    if size is None or low is None:
        sys.exit(f"{lef_path}: no SIZE or no pin on the west edge")
    return size, low, high, east


def macros(def_path, master):
    units = None
    found = []
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = pattern.search(line)
        if match:
            name, x, y, orient = match.groups()
            found.append((name.replace("\\", ""), int(x), int(y), orient))
    if units is None or not found:
        sys.exit(f"{def_path}: no units or no {master}")
    return [(name, x / units, y / units, orient) for name, x, y, orient in found]


def windows(folder):
    boxes = []
    for path in sorted(pathlib.Path(folder).glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        # Wires that cross a window are kept whole, vias are not: the via
        # layers V1 to V4 mark the window itself
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                box += top.dbbox_per_layer(index)
        if box.empty():
            sys.exit(f"{path}: no via shapes to place the window by")
        boxes.append((path.stem, box))
    if not boxes:
        sys.exit(f"{folder}: no window layouts")
    return boxes


def union_length(spans):
    length = 0.0
    reach = None
    for bottom, top, *_ in sorted(spans):
        if reach is None or bottom > reach:
            length += top - bottom
            reach = top
        elif top > reach:
            length += top - reach
            reach = top
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="fakeregfile_128x64")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    (width, height), low, high, depth = pin_span(args.lef)
    placed = macros(args.def_path, args.master)
    spans = {name: [] for name, _, _, _ in placed}
    for folder in args.folders:
        boxes = windows(folder)
        for name, x, y, orient in placed:
            # FN and N put the LEF's west pin edge east or west of the origin
            edge_x = x + width - depth if orient in ("FN", "S") else x
            strip = db.DBox(edge_x - 0.2, y + low, edge_x + depth + 0.2, y + high)
            covered = []
            for window, box in boxes:
                common = box & strip
                if not common.empty() and common.height() > 0:
                    covered.append((common.bottom, common.top, window))
            spans[name] += [(bottom, top) for bottom, top, _ in covered]
            length = union_length(covered)
            names = " ".join(sorted({window for _, _, window in covered}))
            print(f"COVER {folder} {name} {length:.2f} of {high - low:.2f} um {names}")
    for name, found in spans.items():
        print(f"UNION {name} {union_length(found):.2f} of {high - low:.2f} um over {len(args.folders)} runs")


if __name__ == "__main__":
    main()
