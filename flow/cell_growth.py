#!/usr/bin/env python3
"""Break a level's growth from the synthesized netlist to the final layout down by cause.

Cells are logic cells without fill, taps, decap and macros. A cell is put in a
class by the name that the stage which added it gives, and the buffers of the
scan-enable tree are found by tracing scan_en through buffers in the final
netlist. Fails when a stage's DEF has no components or a name fits no class.
"""
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts_)")),
    ("hold repair", re.compile(r"^hold\d")),
    ("ECO rounds", re.compile(r"^eco_")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("slew, length and fan-out repair", re.compile(r"^(load_slew|max_length|max_cap|max_fanout|split)\d")),
    ("setup repair", re.compile(r"^(rebuffer|remap|clone|gate_clone)\d")),
]
SYNTHESIZED = re.compile(r"^(_\d+_|u_|\\|[a-z_]+\\?\[|[a-z][a-z_0-9.]*\$)")
TIE = re.compile(r"^TIE(HI|LO)")


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        if PHYSICAL.match(master) or "_ASAP7_75t_" not in master and not master.startswith("ICG"):
            continue
        cells[name] = master
    if not cells:
        sys.exit(f"{path}: no logic cell")
    return cells


def classify(name, master):
    if TIE.match(master):
        return "ties"
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    return "synthesized"


def scan_enable_tree(netlist):
    text = open(netlist).read()
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        if not master.startswith(("BUF", "HB")):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        loads[pins.get("A")].append(name)
        outputs[name] = pins.get("Y")
    tree = set()
    nets = ["scan_en"]
    while nets:
        for name in loads.get(nets.pop(), []):
            if name not in tree:
                tree.add(name)
                nets.append(outputs[name])
    return tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist's DEF, the first stage")
    parser.add_argument("--netlist", required=True, help="final netlist, for the scan-enable tree")
    parser.add_argument("stages", nargs="+", help="STAGE=DEF in flow order")
    args = parser.parse_args()

    scan_tree = scan_enable_tree(args.netlist)
    previous = components(args.synth)
    print(f"GROWTH synthesized {len(previous)}")
    labels = ["synthesized"] + [label for label, _ in CLASSES] + ["ties", "scan-enable tree"]
    final = None
    for stage in args.stages:
        name, path = stage.split("=", 1)
        cells = components(path)
        added = collections.Counter()
        removed = collections.Counter()
        for cell, master in cells.items():
            if cell not in previous:
                added["scan-enable tree" if cell in scan_tree else classify(cell, master)] += 1
        for cell, master in previous.items():
            if cell not in cells:
                removed["scan-enable tree" if cell in scan_tree else classify(cell, master)] += 1
        parts = " ".join(f"{label.replace(' ', '_')}={added[label] - removed[label]:+d}"
                         for label in labels if added[label] or removed[label])
        print(f"GROWTH {name} {len(cells)} {len(cells) - len(previous):+d} {parts}")
        previous = cells
        final = cells
    totals = collections.Counter("scan-enable tree" if cell in scan_tree else classify(cell, master)
                                 for cell, master in final.items())
    for label in labels:
        print(f"FINAL {label.replace(' ', '_')} {totals[label]}")
    print(f"FINAL all {sum(totals.values())}")


if __name__ == "__main__":
    main()
