"""Writes the [frozen] except list of the top around the ECO slice.

The list names every cell of the frozen top that the top's ECO rounds on the ECO
slice's views resized and the legalizer then moved, or removed, found by
comparing the two final DEFs. Run after the top around the ECO slice is laid out:

    python3 eco/top_except_list.py build/cgd_top/11_final.def build/cgd_top_eco/11_final.def signoff/cgd_top_eco.toml
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def placements(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"{path}: no placed component found")
    return cells


def main():
    start_def, final_def, config_file = sys.argv[1:4]
    start = placements(start_def)
    final = placements(final_def)
    changed = sorted(name for name, (_, x, y, orient) in start.items()
                     if name not in final or final[name][1:] != (x, y, orient))
    text = open(config_file).read()
    # Brackets would read as character classes, so each stands as one wildcard
    patterns = [name.replace("[", "?").replace("]", "?") for name in changed]
    block = "except = [\n" + "".join(f'  "{pattern}",\n' for pattern in patterns) + "]\n"
    new, count = re.subn(r"^except = \[\n(?:  \"[^\"\n]*\",\n)*\]\n", lambda _: block, text, flags=re.M)
    if count != 1:
        sys.exit(f"{config_file}: {count} except lists found, one expected")
    open(config_file, "w").write(new)
    resized = sum(1 for name in changed if name in final and final[name][0] != start[name][0])
    print(f"{config_file}: except list of {len(changed)} cells, {resized} of them resized, "
          f"{sum(1 for name in changed if name not in final)} removed")


if __name__ == "__main__":
    main()
