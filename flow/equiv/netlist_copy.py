#!/usr/bin/env python3
"""Copy a flat netlist for the proof or a gate-level run, without the outputs that the RTL lacks.

Usage: flow/equiv/netlist_copy.py IN.v OUT.v [--remove-output PATTERN ...]

Each removed output stays as an inner wire, so its drivers remain. Instances with
no connections at all (fillers and taps) are left out, because they carry no logic
and have no functional model.
"""
import argparse
import fnmatch
import pathlib
import re
import sys

HEADER = re.compile(r"^(\s*module\s+\S+\s*\()(.*?)(\);)", re.S)
DECLARATION = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\S+?)\s*;\s*$")
EMPTY_INSTANCE = re.compile(r"^\s*[A-Za-z_][\w$]*\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PATTERN")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit(f"{args.netlist}: expected exactly one module, a flat netlist")

    # PORT LIST
    header = HEADER.search(text)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    ports = [p.strip() for p in header.group(2).split(",") if p.strip()]

    def removed(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.remove_output)

    kept = [p for p in ports if not removed(p)]
    gone = [p for p in ports if removed(p)]
    missing = [pattern for pattern in args.remove_output if not any(fnmatch.fnmatchcase(p, pattern) for p in ports)]
    if missing:
        sys.exit(f"{args.netlist}: no port matches {missing}")
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    # DECLARATIONS AND EMPTY CELLS
    lines = []
    turned = 0
    dropped = 0
    for line in text.splitlines():
        declaration = DECLARATION.match(line)
        if declaration and removed(declaration.group(3)):
            line = f"{declaration.group(1)}wire{declaration.group(2)}{declaration.group(3)};"
            turned += 1
        elif EMPTY_INSTANCE.match(line):
            dropped += 1
            continue
        lines.append(line)
    if turned != len(gone):
        sys.exit(f"{args.netlist}: {len(gone)} ports removed but {turned} output declarations found")

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: outputs {' '.join(gone) or 'none'} made inner wires, {dropped} unconnected instances left out")


if __name__ == "__main__":
    main()
