"""Accepts a clock check report whose only failures are listed misses within their bounds.

    python3 flow/check_listed_misses.py REPORT LIST

Every line of REPORT that ends in FAIL must be a CLOCK line whose level, clock and
corner stand in LIST with a bound that its figure does not exceed, and the report's
last line, CLOCK CHECK level=... failures=N, must count exactly those lines.
"""
import re
import sys


def read_list(path):
    misses = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) < 6:
            sys.exit(f"{path}: cannot read '{line}'")
        level, clock, corner, figure, bound, reason = fields
        misses[(level, clock, corner, figure)] = (float(bound), reason)
    return misses


def main():
    report_path, list_path = sys.argv[1:3]
    misses = read_list(list_path)
    try:
        lines = [line.rstrip("\n") for line in open(report_path)]
    except OSError as error:
        sys.exit(f"no clock check report: {error}")
    summary = [line for line in lines if line.startswith("CLOCK CHECK ")]
    if len(summary) != 1 or not lines or not lines[-1].startswith("CLOCK CHECK "):
        sys.exit(f"{report_path}: no final CLOCK CHECK line, so the check did not finish")
    counted = re.search(r"failures=(\d+)", summary[0])
    if not counted:
        sys.exit(f"{report_path}: cannot read '{summary[0]}'")
    failed = [line for line in lines if line.endswith(" FAIL") and not line.startswith("CLOCK CHECK ")]
    if len(failed) != int(counted.group(1)):
        sys.exit(f"{report_path}: {len(failed)} FAIL lines against failures={counted.group(1)}")
    problems = []
    for line in failed:
        fields = dict(re.findall(r"(\w+)=(\S+)", line))
        if not line.startswith("CLOCK ") or "skew_ps" not in fields:
            problems.append(f"not a listed kind of miss: {line}")
            continue
        key = (fields.get("level"), fields.get("clock"), fields.get("corner"), "skew_ps")
        if key not in misses:
            problems.append(f"not listed: {line}")
            continue
        bound, reason = misses[key]
        figure = float(fields["skew_ps"])
        if figure > bound:
            problems.append(f"skew {figure} ps above the listed {bound} ps: {line}")
            continue
        print(f"LISTED MISS {key[0]} {key[1]} {key[2]} skew {figure} ps (listed up to {bound} ps): {reason}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    print(f"{report_path}: every failure is a listed miss within its bound")


if __name__ == "__main__":
    main()
