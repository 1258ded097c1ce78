#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "model" / "schedule_table.csv"

# CG loop latency for each LANES value. At 8 lanes it is the RTL's figure, as
# the workload run measures it (MEASURE register); another measured figure can
# be passed with --loop-latency. At 4 lanes, which is not built, it is the
# requirement's bound.
PLAN = {
    8: {"period": 80, "gap": 80, "loop_latency": 68},
    4: {"period": 160, "gap": 160, "loop_latency": 144},
}


def pass_length(lanes):
    return 128 // lanes


def interval(lanes):
    return 512 // lanes


def loop_bound(lanes):
    return 80 + 256 // lanes


def is_legal_period(lanes, period):
    return period % interval(lanes) in (pass_length(lanes), interval(lanes) - pass_length(lanes))


def pass_starts(period, gap):
    return {"MF": 0, "SD": gap, "CG1": gap + period, "CG2": gap + 2 * period}


# PERIOD RULES

def check_period(lanes, period, gap, loop_latency):
    violations = []
    if lanes not in (4, 8):
        violations.append(f"LANES = {lanes}: only 4 and 8 give whole cycles per row")
        return violations
    ii = interval(lanes)
    if not is_legal_period(lanes, period):
        violations.append(f"LANES = {lanes}: P = {period} is {period % ii} mod {ii}, "
                          f"not +-{pass_length(lanes)}")
    if (gap - period) % ii:
        violations.append(f"LANES = {lanes}: Q = {gap} is not P = {period} mod {ii}")
    if loop_latency > loop_bound(lanes):
        violations.append(f"LANES = {lanes}: loop latency {loop_latency} is above the bound "
                          f"{loop_bound(lanes)}")
    if period < loop_latency + 1:
        violations.append(f"LANES = {lanes}: P = {period} is below loop latency "
                          f"{loop_latency} plus one cycle of turnaround")
    smallest = next(p for p in range(loop_latency + 1, loop_latency + ii + 2)
                    if is_legal_period(lanes, p))
    if period > smallest:
        violations.append(f"LANES = {lanes}: P = {period} is not the smallest legal period "
                          f"for loop latency {loop_latency} ({smallest})")
    return violations


# PASS SLOTS

def check_pass_slots(lanes, period, gap, subcarriers=16):
    """Admit subcarriers at multiples of II and look for a cycle with two passes."""
    length = pass_length(lanes)
    ii = interval(lanes)
    owner = {}
    violations = []
    for index in range(subcarriers):
        for name, start in pass_starts(period, gap).items():
            begin = index * ii + start
            for cycle in range(begin, begin + length):
                if cycle in owner:
                    other_index, other_name, other_begin = owner[cycle]
                    violations.append(
                        f"LANES = {lanes}: {name} of subcarrier {index} (cycles {begin} to "
                        f"{begin + length - 1}) meets {other_name} of subcarrier "
                        f"{other_index} (from {other_begin}) at cycle {cycle}")
                    break
                owner[cycle] = (index, name, begin)
    return violations


# ACCESS TABLE

def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["resource", "access", "time"]:
            raise ValueError(f"{path}: header must be resource,access,time")
        for line, row in enumerate(reader, start=2):
            try:
                time = int(row["time"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: time {row['time']!r} is not an integer")
            if not row["resource"] or not row["access"]:
                raise ValueError(f"{path}:{line}: empty resource or access")
            rows.append((row["resource"], row["access"], time, line))
    return rows


def check_table(rows, lanes):
    ii = interval(lanes)
    seen = {}
    violations = []
    for resource, access, time, line in rows:
        key = (resource, time % ii)
        if key in seen:
            other_access, other_time, other_line = seen[key]
            violations.append(
                f"{resource}: {access} at {time} (line {line}) meets {other_access} at "
                f"{other_time} (line {other_line}), both {time % ii} mod {ii}")
        else:
            seen[key] = (access, time, line)
    return violations


def check_all(table, loop_latency=None):
    violations = []
    for lanes, plan in PLAN.items():
        latency = plan["loop_latency"]
        if lanes == 8 and loop_latency is not None:
            latency = loop_latency
        violations += check_period(lanes, plan["period"], plan["gap"], latency)
        violations += check_pass_slots(lanes, plan["period"], plan["gap"])
    violations += check_table(read_table(table), 8)
    return violations


def main():
    parser = argparse.ArgumentParser(description="Check the pass schedule and the access table.")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--loop-latency", type=int,
                        help="measured CG loop latency at LANES = 8, in cycles")
    args = parser.parse_args()
    try:
        violations = check_all(args.table, args.loop_latency)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 2
    for violation in violations:
        print(f"violation: {violation}")
    if violations:
        print(f"violations: {len(violations)}")
        return 1
    rows = read_table(args.table)
    print(f"schedule holds at LANES = 4 and 8; {len(rows)} table rows distinct mod "
          f"{interval(8)} per resource")
    return 0


if __name__ == "__main__":
    sys.exit(main())
