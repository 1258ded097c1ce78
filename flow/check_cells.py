#!/usr/bin/env python3
"""Count the cells as placed at each level, hold the count to the corrected plan and
the SLVT share to its limit."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SLVT_LIMIT_PCT = 35.0
REQUIRED_ESTIMATE = 315000
PLANNED_CELLS = 365000                  # corrected plan, specification "Cell counts"
PLAN_TOLERANCE_PCT = 5.0
SLICE_COPIES = 4


def count(path):
    """Logic cells and SLVT cells of a DEF, without fill, taps, decap and macros."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    cells = slvt = 0
    for master in re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M):
        if PHYSICAL.match(master) or "_ASAP7_75t_" not in master:
            continue
        cells += 1
        if SLVT.search(master):
            slvt += 1
    if cells == 0:
        raise SystemExit(f"{path}: no logic cell found")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", dest="slice_def", required=True)
    parser.add_argument("--top", dest="top_def", required=True)
    parser.add_argument("--plan", type=int, default=PLANNED_CELLS)
    args = parser.parse_args()

    slice_cells, slice_slvt = count(args.slice_def)
    top_cells, top_slvt = count(args.top_def)
    total = SLICE_COPIES * slice_cells + top_cells
    total_slvt = SLICE_COPIES * slice_slvt + top_slvt
    failures = 0
    for name, cells, slvt in (("slice", slice_cells, slice_slvt), ("top", top_cells, top_slvt),
                              ("all levels", total, total_slvt)):
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= SLVT_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {name}: {cells} cells, {slvt} SLVT ({share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%)")
    off = 100.0 * (total - args.plan) / args.plan
    verdict = "pass" if abs(off) <= PLAN_TOLERANCE_PCT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  cells as placed in {SLICE_COPIES} slices and the top: {total}, {off:+.1f}% against "
          f"the plan of {args.plan} (within {PLAN_TOLERANCE_PCT:.0f}%)")
    print(f"note  {100.0 * (total - REQUIRED_ESTIMATE) / REQUIRED_ESTIMATE:+.1f}% against the "
          f"requirements' estimate of about {REQUIRED_ESTIMATE}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
