#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys

# ESTIMATES
# The register file and the top's memories have a typical Liberty view only,
# which stands in at the slow and fast corners, and the top times and powers each
# slice by its abstract and timing model.
TYPICAL_ONLY = "the register file has a typical view only"
ABSTRACT = "the slices enter as abstracts and timing models, and the memories have a typical view only"
SIGNOFF_FIGURES = re.compile(r"(setup|hold)_slack_(func|shift)_(SS|TT|FF)_ns|power_mw|ir_drop_pct|clock_skew_ns|die_area_um2")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.rstrip()


def view_estimate(level, view):
    if level == "cgd_slice" and view in ("Liberty_SS", "Liberty_FF"):
        return TYPICAL_ONLY
    return ""


def figure_estimate(level, name):
    if level == "cgd_top" and name != "die_area_um2":
        return ABSTRACT
    corner = re.search(r"_(SS|FF)_ns$", name)
    if level == "cgd_slice" and (corner or name == "power_mw"):
        return TYPICAL_ONLY
    return ""


def signoff(run_dir, hashes):
    """Verdict of a sign-off run, and the inputs it read that have changed since."""
    report = pathlib.Path(run_dir) / "report.json"
    if not report.exists():
        return {"verdict": "no sign-off run", "run": str(run_dir), "changed_inputs": [], "figures": {}}
    data = json.loads(report.read_text())
    changed = []
    for path, digest in sorted(data.get("inputs", {}).items()):
        if not path.startswith("build/"):
            continue
        if not pathlib.Path(path).exists():
            changed.append(f"{path} (gone)")
            continue
        if path not in hashes:
            hashes[path] = sha256(path)
        if hashes[path] != digest:
            changed.append(path)
    figures = {name: value for name, value in data.get("figures", {}).items() if SIGNOFF_FIGURES.fullmatch(name)}
    return {"verdict": data.get("verdict", "no verdict in the report"), "run": str(run_dir),
            "changed_inputs": changed, "figures": figures}


def readbacks(root, design):
    """The READBACK lines of each read-back log of a design, and its result."""
    results = []
    for log in sorted((root / design / "readback").glob("*.log")):
        lines = [line.strip() for line in log.read_text().splitlines() if line.startswith("READBACK")]
        faults = [line.strip() for line in log.read_text().splitlines() if line.startswith(("FAULT", "Error", "ERROR"))]
        passed = any(" PASS" in line for line in lines) and not faults
        results.append({"log": str(log.relative_to(root)), "result": "pass" if passed else "fail",
                        "lines": lines, "faults": faults})
    return results


def literal(text):
    return f"``{text}``" if text else "none"


def list_table(columns, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        for position, value in enumerate(row):
            lines.append(f"   {'* -' if position == 0 else '  -'} {value}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--views", required=True, help="DESIGN|LEVEL|VIEW|FILE|SOURCE|TARGET lines")
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("DESIGN", "LEVEL", "BUILD", "RUN"))
    args = parser.parse_args()
    root = pathlib.Path(args.root)

    status = git("status", "--porcelain", "--untracked-files=no")
    commit = {"commit": git("rev-parse", "HEAD"), "dirty": bool(status),
              "changed_files": [line[3:] for line in status.splitlines()]}

    levels = {}
    hashes = {}
    for design, level, build, run in args.level:
        levels[(design, level)] = {"build": build, **signoff(run, hashes)}

    views = []
    faults = []
    for line in pathlib.Path(args.views).read_text().split():
        fields = line.split("|")
        if len(fields) != 6:
            sys.exit(f"{args.views}: cannot read '{line}'")
        design, level, view, name, source, target = fields
        path = root / name
        if not path.exists():
            faults.append(f"{name} is missing")
            continue
        level_info = levels.get((design, level))
        views.append({
            "design": design, "level": level, "view": view, "file": name, "bytes": path.stat().st_size,
            "sha256": sha256(path), "source": source, "make_target": target,
            "build_folder": level_info["build"] if level_info else str(root / design if target == "handoff"
                                                                        else pathlib.Path(source).parent),
            "signoff_verdict": level_info["verdict"] if level_info else "",
            "estimate": view_estimate(level, view)})

    figures = []
    for (design, level), info in levels.items():
        for name, value in sorted(info["figures"].items()):
            figures.append({"design": design, "level": level, "figure": name, "value": value,
                            "source": f"{info['run']}/report.json", "estimate": figure_estimate(level, name),
                            "on_these_views": not info["changed_inputs"]})
    checks = {design: readbacks(root, design) for design in sorted({design for design, _ in levels})}
    for design, results in checks.items():
        for result in results:
            timing = [line for line in result["lines"] if line.startswith("READBACK TIMING")]
            for text in timing:
                match = re.search(r"READBACK TIMING (\S+): setup (\S+) ps at (\S+), hold (\S+) ps at (\S+)", text)
                if match:
                    mode, setup, slow, hold, fast = match.groups()
                    for kind, value, corner in (("setup", setup, slow), ("hold", hold, fast)):
                        figures.append({"design": design, "level": "cgd_top",
                                        "figure": f"readback_{kind}_slack_{mode}_{corner}_ns",
                                        "value": float(value) / 1000, "source": result["log"], "estimate": ABSTRACT,
                                        "on_these_views": True})

    manifest = {"written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
                **commit, "levels": [{"design": design, "level": level, **{key: value for key, value in info.items()
                                                                          if key != "figures"}}
                                     for (design, level), info in levels.items()],
                "views": views, "figures": figures, "readbacks": checks, "missing": faults}
    (root / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")

    lines = ["Hand-off manifest", "=================", "",
             f"Written {manifest['written']} from commit {commit['commit']}"
             + (", with changes to tracked files that are not committed: "
                + ", ".join(literal(name) for name in commit["changed_files"]) + "." if commit["dirty"]
                else ", with a clean tree."), "",
             "Each view is a copy of its build file or is written by the hand-off from it (make target "
             "``handoff``). The verdict is that of the level's last sign-off run, which may have read other "
             "inputs than these views: the sign-off table lists the inputs that changed since.", ""]
    lines += ["Sign-off", "--------", ""]
    lines += list_table(["design", "level", "build folder", "run", "verdict", "inputs changed since the run"],
                        [[info_design, info_level, literal(info["build"]), literal(info["run"]), info["verdict"],
                          ", ".join(literal(path) for path in info["changed_inputs"]) or "none"]
                         for (info_design, info_level), info in levels.items()])
    lines += ["Views", "-----", ""]
    lines += list_table(["design", "level", "view", "file", "bytes", "sha256", "source", "make target", "verdict",
                         "estimate"],
                        [[view["design"], view["level"], view["view"], literal(view["file"]), str(view["bytes"]),
                          view["sha256"][:16], literal(view["source"]), literal(view["make_target"]),
                          view["signoff_verdict"] or "none", view["estimate"] or "no"] for view in views])
    lines += ["Figures", "-------", "",
              "Figures marked as estimates rest on the typical-only memory views or on the slice's abstract. A "
              "sign-off figure whose run read other inputs than these views is marked so.", ""]
    lines += list_table(["design", "level", "figure", "value", "from", "on these views", "estimate"],
                        [[figure["design"], figure["level"], literal(figure["figure"]), f"{figure['value']:.6g}",
                          literal(figure["source"]), "yes" if figure["on_these_views"] else "no, inputs changed since",
                          figure["estimate"] or "no"] for figure in figures])
    lines += ["Read-backs", "----------", ""]
    lines += list_table(["design", "log", "result", "lines"],
                        [[design, literal(result["log"]), result["result"],
                          "; ".join(result["lines"] + result["faults"]) or "none"]
                         for design, results in checks.items() for result in results])
    if faults:
        lines += ["Missing views", "-------------", ""] + [f"* {fault}" for fault in faults] + [""]
    (root / "manifest.rst").write_text("\n".join(lines))

    failed = [result["log"] for results in checks.values() for result in results if result["result"] != "pass"]
    print(f"MANIFEST {root}/manifest.rst: {len(views)} views, {len(figures)} figures, "
          f"{sum(len(results) for results in checks.values())} read-back logs, commit {commit['commit'][:12]}"
          f"{' (dirty)' if commit['dirty'] else ''}")
    if faults or failed:
        sys.exit(f"manifest: {len(faults)} views missing, read-backs failed: {' '.join(failed) or 'none'}")


if __name__ == "__main__":
    main()
