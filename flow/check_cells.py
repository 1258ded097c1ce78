#!/usr/bin/env python3
"""Count the cells as placed at each level, hold each level and the whole to the
release 1.2 plan and the SLVT share to its limit."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SLVT_LIMIT_PCT = 35.0
REQUIRED_ESTIMATE = 315000
# Release 1.2 plan, specification "Cell counts": at most this many cells as placed
# in the four slices and the top together, and in each level.
PLANNED_MAX = 345000
SLICE_SHARE = 59750
TOP_SHARE = 106000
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
    parser.add_argument("--eco-slice", dest="eco_slice_def", help="the ECO slice, noted beside the plan")
    parser.add_argument("--eco-top", dest="eco_top_def", help="the top around the ECO slice, noted beside the plan")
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
    for name, cells, share in (("slice", slice_cells, SLICE_SHARE), ("top", top_cells, TOP_SHARE),
                               (f"{SLICE_COPIES} slices and the top", total, PLANNED_MAX)):
        verdict = "pass" if cells <= share else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  cells as placed, {name}: {cells}, at most {share} by the plan "
              f"({100.0 * (cells - share) / share:+.1f}%)")
    # The plan binds the frozen design. The ECO slice keeps its own script, so its
    # growth is shown, not held.
    if args.eco_slice_def and args.eco_top_def:
        eco_slice, _ = count(args.eco_slice_def)
        eco_top, _ = count(args.eco_top_def)
        print(f"note  with the ECO slice: {eco_slice} cells a slice ({eco_slice - slice_cells:+d}), "
              f"{eco_top} in the top ({eco_top - top_cells:+d}), {SLICE_COPIES * eco_slice + eco_top} in all")
    print(f"note  {100.0 * (total - REQUIRED_ESTIMATE) / REQUIRED_ESTIMATE:+.1f}% against the "
          f"requirements' estimate of about {REQUIRED_ESTIMATE}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
