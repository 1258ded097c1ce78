#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import config  # noqa: E402

BUDGET_KEYS = {"input_ns": "input", "output_ns": "output", "input_pct": "input", "output_pct": "output"}


def sdc_commands(path):
    """The commands of an SDC written by the layout tool, each on one line."""
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def read_sdc(path):
    """Port delays {(direction, port): (clock, reference pin)}."""
    clocks = set()
    delays = {}
    for line in sdc_commands(path):
        words = line.split()
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)
            if not name:
                sys.exit(f"{path}: cannot read '{line}'")
            clocks.add(name.group(1))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            ports = re.findall(r"\[get_ports \{(\S+)\}\]", line)
            if not clock or not ports:
                sys.exit(f"{path}: cannot read '{line}'")
            reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", line)
            direction = "input" if words[0] == "set_input_delay" else "output"
            if clock.group(1) not in clocks:
                sys.exit(f"{path}: '{line}' names a clock that the file has not made")
            for port in ports:
                delays[(direction, port)] = (clock.group(1), reference.group(1) if reference else "")
    if not clocks:
        sys.exit(f"{path}: no clock")
    return delays


def compact(ports):
    """Port names with bus bits joined into ranges, as dl_data[255:0]."""
    buses = {}
    singles = []
    for port in ports:
        bit = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
        else:
            singles.append(port)
    names = sorted(singles)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = previous = bits[0]
        for value in bits[1:] + [None]:
            if value is not None and value == previous + 1:
                previous = value
                continue
            names.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if value is not None:
                start = previous = value
    return " ".join(names)


def clock_period(limits, clock, mode):
    for entry in limits:
        if fnmatch.fnmatchcase(clock, entry["name"]) and mode in entry.get("modes", [mode]):
            return entry["period_ns"]
    return None


def level_budgets(level, config_path, view_dir):
    settings = config.load(config_path)
    modes = [name for name, _ in config.modes(settings)]
    delays_by_mode = {mode: read_sdc(pathlib.Path(view_dir) / f"{level}_{mode}.sdc") for mode in modes}
    limits = settings.get("timing", {}).get("clock", [])
    budgets = []
    electrical = []
    references = {}
    for entry in settings.get("timing", {}).get("port", []):
        keys = [key for key in BUDGET_KEYS if key in entry]
        if not keys:
            electrical.append({"level": level, "ports": entry["name"], "modes": " ".join(entry.get("modes", modes)),
                               "driver": entry.get("driver", ""), "load_ff": entry.get("load_ff", "")})
            continue
        for key in keys:
            direction = BUDGET_KEYS[key]
            low, high = entry[key]
            for mode in entry.get("modes", modes):
                if mode not in delays_by_mode:
                    sys.exit(f"{config_path}: budget {entry['name']} names mode {mode}, which has no SDC")
                groups = {}
                for (side, port), (clock, reference) in delays_by_mode[mode].items():
                    if side == direction and fnmatch.fnmatchcase(port, entry["name"]):
                        groups.setdefault(clock, []).append(port)
                        references[(mode, clock)] = reference
                for clock, ports in sorted(groups.items()) or [("", [])]:
                    period = clock_period(limits, clock, mode) if clock else None
                    if key.endswith("_pct"):
                        if period is None:
                            sys.exit(f"{config_path}: budget {entry['name']} in {mode} is a share of no clock's period")
                        low_ns, high_ns = low * period / 100, high * period / 100
                        basis = f"{low:g} to {high:g}% of the period"
                    else:
                        low_ns, high_ns = low, high
                        basis = "ns"
                    budgets.append({
                        "level": level, "budget": entry["name"], "direction": direction, "mode": mode,
                        "clock": clock or "no port delay", "period_ns": f"{period:g}" if period else "",
                        "min_ns": f"{low_ns:.4g}", "max_ns": f"{high_ns:.4g}", "given_as": basis,
                        "driver": entry.get("driver", ""), "load_ff": entry.get("load_ff", ""),
                        "port_count": len(ports), "ports": compact(ports)})
    return budgets, electrical, [{"level": level, "mode": mode, "clock": clock, "reference_pin": pin}
                                 for (mode, clock), pin in sorted(references.items())]


def cell(value):
    """Names as literals, so that their underscores and stars stay as they are."""
    text = str(value)
    if not text:
        return "none"
    return f"``{text}``" if re.search(r"[_*$/\[\]]", text) else text


def list_table(title, rows, columns):
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([dict(zip(columns, columns))] + rows):
        for position, column in enumerate(columns):
            value = cell(row[column]) if index else column.replace("_", " ")
            lines.append(f"   {'* -' if position == 0 else '  -'} {value}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "CONFIG", "VIEW_DIR"))
    parser.add_argument("--out", required=True, help="folder of budgets.csv and budgets.rst")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    budgets, electrical, references = [], [], []
    for level, config_path, view_dir in args.level:
        level_rows = level_budgets(level, config_path, view_dir)
        budgets += level_rows[0]
        electrical += level_rows[1]
        references += level_rows[2]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    columns = list(budgets[0])
    with open(out / "budgets.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(budgets)

    sources = ", ".join(" and ".join(config.included_files(path)) for _, path, _ in args.level)
    lines = [args.title, "=" * len(args.title), "",
             f"Port budgets from {sources}, with the clock of each port from the SDC of each mode as the layout "
             "tool wrote it. Every delay counts from the mean clock arrival at the level's registers, which "
             "the reference pin stands for. A budget given as a share of the period is shown in ns of its clock.", ""]
    lines += list_table("Budgets", budgets, ["level", "budget", "direction", "mode", "clock", "period_ns", "min_ns",
                                             "max_ns", "given_as", "port_count", "ports"])
    lines += list_table("Drivers and loads", electrical, ["level", "ports", "modes", "driver", "load_ff"])
    lines += list_table("Reference pins", references, ["level", "mode", "clock", "reference_pin"])
    (out / "budgets.rst").write_text("\n".join(lines))
    print(f"BUDGETS {out}: {len(budgets)} rows from {len(args.level)} levels")


if __name__ == "__main__":
    main()
