#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys


def statements(lines):
    """Yields each '- ... ;' statement of a DEF section as one string."""
    current = []
    for line in lines:
        text = line.strip()
        if text.startswith("END "):
            break
        if text.startswith("- "):
            current = [text]
        elif current:
            current.append(text)
        if current and text.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path, macro_patterns):
    layout = {"die": None, "rows": [], "pins": {}, "macros": {}, "units": None}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", text))
            elif text.startswith("ROW "):
                fields = text.split()
                layout["rows"].append((int(fields[3]), int(fields[4]), fields[5], " ".join(fields[6:])))
            elif re.match(r"PINS \d+ ;", text):
                for item in statements(handle):
                    name = item.split()[1]
                    ports = []
                    for port in re.split(r"\+ PORT", item):
                        shapes = re.findall(r"\+ LAYER (\S+)((?: \( -?\d+ -?\d+ \))+)", port)
                        place = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                        if shapes or place:
                            ports.append((tuple((layer, " ".join(box.split())) for layer, box in shapes), tuple(place)))
                    direction = re.search(r"\+ DIRECTION (\S+)", item)
                    layout["pins"][name] = (direction.group(1) if direction else None, tuple(ports))
            elif re.match(r"COMPONENTS \d+ ;", text):
                for item in statements(handle):
                    fields = item.split()
                    name, master = fields[1], fields[2]
                    if not any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
                        continue
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
                    layout["macros"][name] = (master, place.groups() if place else None)
    if layout["die"] is None or not layout["rows"]:
        sys.exit(f"{path}: no DIEAREA or no rows")
    return layout


def core(layout):
    """The rows' bounding box, which is the core; a row is as high as the rows' pitch."""
    ys = sorted({y for _, y, _, _ in layout["rows"]})
    height = min((b - a for a, b in zip(ys, ys[1:])), default=0)
    boxes = []
    for x, y, orient, rest in layout["rows"]:
        count_x, count_y, step_x, step_y = (int(value) for value in re.search(r"DO (\d+) BY (\d+) STEP (\d+) (\d+)", rest).groups())
        boxes.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--layout", required=True, help="DEF of the changed layout")
    parser.add_argument("--macros", nargs="+", default=["fakeregfile_*", "fakeram*"], help="macro masters")
    args = parser.parse_args()

    frozen = read_def(args.frozen, args.macros)
    layout = read_def(args.layout, args.macros)
    differences = []

    # OUTLINE
    if frozen["units"] != layout["units"]:
        differences.append(f"units: {frozen['units']} against {layout['units']}")
    if frozen["die"] != layout["die"]:
        differences.append(f"die: {frozen['die']} against {layout['die']}")
    if core(frozen) != core(layout):
        differences.append(f"core: {core(frozen)} against {core(layout)}")
    if sorted(frozen["rows"]) != sorted(layout["rows"]):
        differences.append(f"rows: {len(frozen['rows'])} in the frozen layout, {len(layout['rows'])} here, "
                           f"{len(set(frozen['rows']) ^ set(layout['rows']))} differ")

    # PINS
    for name in sorted(set(frozen["pins"]) | set(layout["pins"])):
        if name not in layout["pins"]:
            differences.append(f"pin {name}: missing")
        elif name not in frozen["pins"]:
            differences.append(f"pin {name}: not in the frozen layout")
        elif frozen["pins"][name] != layout["pins"][name]:
            differences.append(f"pin {name}: {frozen['pins'][name]} against {layout['pins'][name]}")

    # MACROS
    for name in sorted(set(frozen["macros"]) | set(layout["macros"])):
        if name not in layout["macros"]:
            differences.append(f"macro {name}: missing")
        elif name not in frozen["macros"]:
            differences.append(f"macro {name}: not in the frozen layout")
        elif frozen["macros"][name] != layout["macros"][name]:
            differences.append(f"macro {name}: {frozen['macros'][name]} against {layout['macros'][name]}")

    if not frozen["pins"] or not frozen["macros"]:
        differences.append("the frozen layout has no pins or no macros, so the comparison means nothing")
    for line in differences[:50]:
        print(f"DIFFERS {line}")
    if differences:
        print(f"FROZEN FAIL: {len(differences)} differences between {args.layout} and {args.frozen}")
        sys.exit(1)
    print(f"FROZEN PASS: die, core, {len(frozen['rows'])} rows, {len(frozen['pins'])} pins and "
          f"{len(frozen['macros'])} macros as in {args.frozen}")


if __name__ == "__main__":
    main()
