#!/usr/bin/env python3
"""Hold a level's stage logs and reports to the flow's own checks.

Usage: flow/check_flow.py --level slice|top [--through STAGE] [--build DIR] [--pending FILE ...]

Every stage from synthesis to --through (default 11_final) must have left its log,
and the reports that it writes. Items, each a failure unless a pending row names it:

  unconstrained  the final timer's check_setup lists a gap (unconstrained endpoint,
                 missing port delay, unclocked register, loop)
  unmatched      a constraint names an object that the design lacks, in synthesis
                 or in any stage's timer
  placement      check_placement found an illegal or overlapping cell or macro
  supply         a supply pin left open after global_connect, or a supply net whose
                 shapes are not all connected
  wiring         an open or unrouted net in the wiring check after routing
  drc            the detailed router left violations
  setup, hold    negative slack at the last stage run: setup at the slow corner,
                 hold at either corner once the clock tree is built

A pending row is 'flow:DESIGN:ITEM reason', or 'flow:DESIGN:ITEM:STAGE reason' for
one stage, in signoff/pending (or the files given); * matches any text. The key
starts with flow, because the sign-off command takes rows that start with a
design's name for its own checks. A row that covers nothing fails, as does a
missing log or report, a line of the wanted kind that does not parse, and an
error in any log. These are never pending.
"""
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

STAGES = ["synth", "1_floorplan", "2_pins", "3_pdn", "4_scan_swap", "5_global_place", "6_scan_stitch",
          "7_place", "8_cts", "9_global_route", "10_detail_route", "11_final"]
LEVEL_STAGES = {"slice": STAGES, "top": STAGES[:-1] + ["10_eco", "11_final"]}
REPORTED = {"7_place", "8_cts", "9_global_route", "10_eco", "11_final"}
ROUTED = ("10_detail_route", "10_eco")
HOLD_FROM = "8_cts"
SUPPLY_NETS = ("VDD", "VSS")
ITEMS = ("unconstrained", "unmatched", "placement", "supply", "wiring", "drc", "setup", "hold")
NUMBER = r"(-?(?:\d+(?:\.\d*)?|\.\d+)(?:[eE][-+]?\d+)?|-?inf|INF)"
FIGURES = re.compile(rf"^FIGURES (\S+) setup_wns_ps {NUMBER} setup_tns_ps {NUMBER} hold_slow_ps {NUMBER} "
                     rf"hold_fast_ps {NUMBER} cells (\d+)$")
PLACEMENT = re.compile(r"^PLACEMENT legal, (\d+) instances$")
SUPPLY = re.compile(r"^SUPPLY (\d+) of (\d+) supply pins unconnected ?(.*)$")
ROOT = pathlib.Path(__file__).resolve().parent.parent


def patterns(value):
    return [re.compile(p) for p in (value if isinstance(value, list) else [value])]


def load_messages(path):
    table = tomllib.loads(path.read_text())
    return {section: {key: patterns(value) for key, value in keys.items()} for section, keys in table.items()}


def matching(lines, regexes):
    return [line for line in lines if any(r.search(line) for r in regexes)]


def design_name(level):
    text = (ROOT / "flow" / level / "settings.tcl").read_text()
    match = re.search(r"^set design (\S+)", text, re.M)
    if not match:
        sys.exit(f"flow/{level}/settings.tcl sets no design")
    return match.group(1)


def read_pending(files, design):
    rows = []
    for path in files:
        if not path.exists():
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            parts = key.split(":")
            if len(parts) < 3 or parts[0] != "flow" or not fnmatch.fnmatchcase(design, parts[1]):
                continue
            if len(parts) > 4 or not reason.strip():
                rows.append({"key": key, "where": f"{path}:{number}", "bad": True, "used": False})
                continue
            rows.append({"key": key, "item": parts[2], "stage": parts[3] if len(parts) == 4 else "*",
                         "reason": reason.strip(), "where": f"{path}:{number}", "bad": False, "used": False})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--through", default="11_final", choices=LEVEL_STAGES["top"])
    parser.add_argument("--build", help="the level's build folder (default build/DESIGN)")
    parser.add_argument("--pending", nargs="*", type=pathlib.Path, default=[ROOT / "signoff" / "pending"])
    parser.add_argument("--messages", type=pathlib.Path, default=ROOT / "tools" / "flow_messages.toml")
    args = parser.parse_args()

    design = design_name(args.level)
    build = pathlib.Path(args.build or f"build/{design}")
    messages = load_messages(args.messages)
    level_stages = LEVEL_STAGES.get(args.level, STAGES)
    if args.through not in level_stages:
        sys.exit(f"the {args.level} flow has no stage {args.through}")
    stages = level_stages[:level_stages.index(args.through) + 1]
    broken = []                                   # never pending
    found = []                                    # (item, stage, line)
    notes = []

    def fault(item, stage, line):
        found.append((item, stage, line))

    # LOGS
    logs = {}
    for stage in stages:
        path = build / f"{stage}.log"
        if not path.exists():
            broken.append(f"{stage}: no log {path}")
            continue
        lines = path.read_text(errors="replace").splitlines()
        logs[stage] = lines
        for line in matching(lines, messages["stage"]["error"]):
            broken.append(f"{stage}: {line}")
        for line in matching(lines, messages["constraints"]["unmatched"]):
            fault("unmatched", stage, line)
        for line in matching(lines, messages["placement"]["fault"]):
            fault("placement", stage, line)
        for line in matching(lines, messages["supply"]["fault"]):
            fault("supply", stage, line)
        if stage == "synth":
            if not matching(lines, messages["synthesis"]["finished"]):
                broken.append(f"synth: {path} has no line of the finished netlist")
            continue
        written = [m.group("path") for line in lines for r in messages["stage"]["written"] for m in [r.search(line)] if m]
        if not any(pathlib.Path(p).name == f"{stage}.def" for p in written):
            broken.append(f"{stage}: {path} does not show {stage}.def written, so the stage did not finish")

    # SLACK
    figures = {}
    for stage in stages:
        if stage not in REPORTED:
            continue
        path = build / f"{stage}.rpt"
        if not path.exists():
            broken.append(f"{stage}: no report {path}")
            continue
        heads = [line for line in path.read_text(errors="replace").splitlines() if line.startswith("FIGURES")]
        parsed = [FIGURES.match(line) for line in heads]
        if len(heads) != 1 or not parsed[0] or parsed[0].group(1) != stage:
            broken.append(f"{stage}: {path} needs one FIGURES line of the stage, found {heads[:2]}")
            continue
        setup, _, hold_slow, hold_fast = (float(v) for v in parsed[0].groups()[1:5])
        figures[stage] = (setup, hold_slow, hold_fast, heads[0])
    last = next((s for s in reversed(stages) if s in REPORTED), None)
    if last in figures:
        setup, hold_slow, hold_fast, line = figures[last]
        if setup < 0:
            fault("setup", last, line)
        if stages.index(last) < stages.index(HOLD_FROM):
            notes.append(f"{last}: hold is repaired only behind the clock tree, so it is not judged here")
        elif hold_slow < 0 or hold_fast < 0:
            fault("hold", last, line)
        for stage, (s, hs, hf, _) in figures.items():
            notes.append(f"{stage}: setup WNS {s} ps, hold {hs} ps (slow) and {hf} ps (fast)"
                         + (", judged" if stage == last else ""))

    # DETAILED ROUTE
    # The last stage that routes in detail is judged; an earlier one is noted.
    routed = [stage for stage in stages if stage in ROUTED and stage in logs]
    for stage in routed:
        lines = logs[stage]
        counts = [int(m.group("count")) for line in lines for r in messages["routing"]["violations"] for m in [r.search(line)] if m]
        if not counts or not matching(lines, messages["routing"]["complete"]):
            broken.append(f"{stage}: no violation count, or the route did not complete")
        notes.append(f"{stage}: {counts[-1] if counts else '?'} violations after the last iteration"
                     + (", judged" if stage == routed[-1] else ""))
        if stage != routed[-1]:
            continue
        if counts and counts[-1]:
            fault("drc", stage, f"{counts[-1]} violations after the last iteration")
        report = build / f"{stage}_drc.rpt"
        if not report.exists():
            broken.append(f"{stage}: no report {report}")
        else:
            text = report.read_text(errors="replace")
            entries = matching(text.splitlines(), messages["routing"]["report_entry"])
            if text.strip() and not entries:
                broken.append(f"{stage}: {report} is not empty but holds no violation that can be read")
            for line in entries[:20]:
                fault("drc", stage, f"{report.name}: {line}")

    # FINAL
    if "11_final" in stages and "11_final" in logs:
        lines = logs["11_final"]
        placed = [PLACEMENT.match(line) for line in lines if line.startswith("PLACEMENT")]
        if len(placed) != 1 or not placed[0]:
            broken.append("11_final: no single PLACEMENT line after check_placement")
        supply = [SUPPLY.match(line) for line in lines if line.startswith("SUPPLY")]
        if len(supply) != 1 or not supply[0]:
            broken.append("11_final: no single SUPPLY line of the supply pins")
        elif int(supply[0].group(1)):
            fault("supply", "11_final", f"{supply[0].group(1)} supply pins unconnected, such as {supply[0].group(3)}")
        else:
            notes.append(f"11_final: all {supply[0].group(2)} supply pins connected")
        for net in SUPPLY_NETS:
            if not any(m.group("net") == net for line in lines for r in messages["supply"]["connected"] for m in [r.search(line)] if m):
                fault("supply", "11_final", f"the grid check does not find every shape of {net} connected")
        wiring = [int(m.group("count")) for line in lines for r in messages["wiring"]["faults"] for m in [r.search(line)] if m]
        if len(wiring) != 1:
            broken.append(f"11_final: expected one count of the wiring check, found {len(wiring)}")
        elif wiring[0]:
            fault("wiring", "11_final", f"{wiring[0]} wiring faults (opens or unrouted nets)")
        setup_report = build / "11_final_setup.rpt"
        written = [m.group("path") for line in lines for r in messages["stage"]["written"] for m in [r.search(line)] if m]
        written += [line.split(" ", 1)[1] for line in lines if line.startswith("REPORT ")]
        if not setup_report.exists() or not any(pathlib.Path(p).name == setup_report.name for p in written):
            broken.append(f"11_final: no report {setup_report} of check_setup from this run")
        else:
            for line in [line for line in setup_report.read_text(errors="replace").splitlines() if line.strip()][:20]:
                fault("unconstrained", "11_final", f"{setup_report.name}: {line}")
    not_judged = []
    if not any(stage in ROUTED for stage in stages):
        not_judged.append("drc")
    if "11_final" not in stages:
        not_judged += ["unconstrained", "wiring", "supply pins", "supply grid", "placement of the final stage"]

    # PENDING
    rows = read_pending(args.pending, design)
    for row in rows:
        if row["bad"]:
            broken.append(f"pending row {row['key']} at {row['where']} is not flow:DESIGN:ITEM[:STAGE] with a reason")
        elif row["item"] not in ITEMS and not any(fnmatch.fnmatchcase(i, row["item"]) for i in ITEMS):
            broken.append(f"pending row {row['key']} at {row['where']} names no item of {', '.join(ITEMS)}")
    failed = []
    waived = []
    for item, stage, line in found:
        covering = [r for r in rows if not r["bad"] and fnmatch.fnmatchcase(item, r["item"]) and fnmatch.fnmatchcase(stage, r["stage"])]
        for row in covering:
            row["used"] = True
        (waived if covering else failed).append((item, stage, line))
    for row in rows:
        if not row["bad"] and not row["used"]:
            broken.append(f"pending row {row['key']} at {row['where']} covers nothing that fails: remove it")

    # VERDICT
    print(f"{design}: stages {stages[0]} to {stages[-1]} in {build}")
    for line in notes:
        print(f"info     {line}")
    if not_judged:
        print(f"note     not judged, as the run ends at {stages[-1]}: {', '.join(not_judged)}")
    for item, stage, line in waived:
        print(f"pending  flow:{design}:{item} {stage}: {line}")
    for item, stage, line in failed:
        print(f"FAIL     flow:{design}:{item} {stage}: {line}")
    for line in broken:
        print(f"FAIL     {line}")
    verdict = "FAIL" if failed or broken else ("OPEN" if waived else "PASS")
    print(f"FLOW {verdict} {design}: {len(failed) + len(broken)} failed, {len(waived)} pending")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
