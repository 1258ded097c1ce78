#!/usr/bin/env python3
"""Hold a placed slice and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeregfile_128x64.lef"]
BUFFERS = re.compile(r"^(BUF|INV|HB)")


def settings(level):
    """The flow's settings of a level, as Tcl leaves them, by tclsh."""
    script = ("source flow/%s/settings.tcl\n"
              "foreach name [info globals] {\n"
              "  if {![array exists ::$name]} { puts [list $name [string map {\\n { }} [set ::$name]]] }\n"
              "}\n") % level
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in out.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}").split() if " " in value.strip("{}").strip() else value.strip("{}")
    return values


def read_lefs():
    """Sizes of all masters, and the signal pin shapes of blocks, in um."""
    sizes, pins, blocks = {}, {}, set()
    for name in LEFS:
        text = (PLATFORM / name).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            master, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[master] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(master)
                shapes = []
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                        continue
                    for rect in re.finditer(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2)):
                        shapes.append(tuple(float(v) for v in rect.groups()))
                pins[master] = shapes
    return sizes, pins, blocks


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = pathlib.Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in row.groups())
        rows.append((x / unit, y / unit))
    components = {}
    for comp in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", comp.group(3))
        components[comp.group(1)] = {
            "master": comp.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for pin in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        body = pin.group(3)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        pins[pin.group(1)] = {
            "net": pin.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
        }
    blockages = []
    for block in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"), re.S):
        blockages.append((block.group(1), *(int(v) / unit for v in block.groups()[1:])))
    special = []
    for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", section(text, "SPECIALNETS")):
        layer, width = wire.group(1), int(wire.group(2)) / unit
        x0, y0 = int(wire.group(3)) / unit, int(wire.group(4)) / unit
        x1 = x0 if wire.group(5) == "*" else int(wire.group(5)) / unit
        y1 = y0 if wire.group(6) == "*" else int(wire.group(6)) / unit
        special.append((layer, min(x0, x1) - (width / 2 if x0 == x1 else 0), min(y0, y1) - (width / 2 if y0 == y1 else 0),
                        max(x0, x1) + (width / 2 if x0 == x1 else 0), max(y0, y1) + (width / 2 if y0 == y1 else 0)))
    nets = {}
    routed_layers = collections.Counter()
    for net in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        nets[net.group(1)] = re.findall(r"\( (\S+) (\S+) \)", net.group(2).split("+ ROUTED")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", net.group(2)):
            routed_layers[layer] += 1
    return {"unit": unit, "die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "special": special, "nets": nets, "routed_layers": routed_layers}


def transform(rect, orient, width, height):
    x0, y0, x1, y1 = rect
    if orient in ("FN", "MY"):
        return width - x1, y0, width - x0, y1
    if orient in ("FS", "MX"):
        return x0, height - y1, x1, height - y0
    if orient in ("S", "R180"):
        return width - x1, height - y1, width - x0, height - y0
    return rect


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="slice")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    conf = settings(args.level)
    sizes, macro_pins, blocks = read_lefs()
    design = read_def(args.def_file)
    failures = []
    notes = []

    def check(ok, message):
        (notes if ok else failures).append(message)

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    height = die_y1 - die_y0
    band = (float(conf["band_low_share"]) * height, float(conf["band_high_share"]) * height)

    # UTILIZATION
    row_height = float(conf["row_height"])
    core = (min(x for x, _ in design["rows"]), min(y for _, y in design["rows"]),
            die_x1 - float(conf["core_margin_x"]), max(y for _, y in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values() if c["master"] in sizes)
    utilization = used / core_area
    target = float(conf["utilization"])
    check(target - 0.02 <= utilization <= float(conf["place_density"]),
          f"utilization {utilization:.3f} (cells, taps and macros over the core), target {target} with placement up to {conf['place_density']}")
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} unplaced instances")

    # MACROS
    macros = {n: c for n, c in design["components"].items() if c["master"] in blocks}
    check(len(macros) == 6, f"{len(macros)} macros")
    halo = float(conf["macro_halo"])
    clearance = float(conf["pin_clearance"])
    boxes = {}
    for name, macro in macros.items():
        width, mheight = sizes[macro["master"]]
        if macro["orient"] in ("W", "E", "FW", "FE"):
            width, mheight = mheight, width
        boxes[name] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + mheight)
    midline = height / 2
    for name, macro in macros.items():
        box = boxes[name]
        width, mheight = sizes[macro["master"]]
        check(macro["status"] in ("FIXED", "FIRM"), f"{name} is {macro['status']}")
        shapes = [transform(r, macro["orient"], width, mheight) for r in macro_pins[macro["master"]]]
        edges = {"east": all(abs(s[2] - width) < 1e-6 for s in shapes), "west": all(abs(s[0]) < 1e-6 for s in shapes)}
        check(edges["east"], f"{name} ({macro['orient']}) has its pin edge facing east")
        check(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6,
              f"{name} lies inside the core")
        front = (box[2], box[1], box[2] + clearance, box[3])
        blocked = [other for other, obox in boxes.items() if other != name and overlap(front, obox)]
        check(not blocked and front[2] <= core[2], f"{name} has {clearance} um clear in front of its pin edge" + (f", blocked by {blocked}" if blocked else ""))
        centre = (box[1] + box[3]) / 2
        if re.fullmatch(conf["forward_pattern"].replace("*", ".*"), name):
            check(centre > midline, f"{name} of the forward copy is north of the middle")
        elif re.fullmatch(conf["hermitian_pattern"].replace("*", ".*"), name):
            check(centre < midline, f"{name} of the Hermitian copy is south of the middle")
        else:
            failures.append(f"{name} belongs to neither copy")
        grown = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        intruders = []
        for cname, comp in design["components"].items():
            if comp["master"] in blocks or comp["x"] is None or comp["master"] not in sizes:
                continue
            cw, ch = sizes[comp["master"]]
            if overlap(grown, (comp["x"], comp["y"], comp["x"] + cw, comp["y"] + ch)):
                intruders.append(cname)
        check(not intruders, f"{name} keep-out of {halo} um holds no cell" + (f", but {len(intruders)} such as {intruders[0]}" if intruders else ""))
        # The pins must meet the M4 tracks: every third track in this kit.
        for shape in shapes[:1]:
            centre_y = box[1] + (shape[1] + shape[3]) / 2
            offset = (centre_y - 0.012) / 0.048
            check(abs(offset - round(offset)) < 1e-3, f"{name} pins lie on M4 tracks")

    # PINS
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    layers = {"M4", "M2"}
    for name, pin in signal.items():
        if pin["x"] is None or abs(pin["x"] - die_x1) > 1.0 or pin["layer"] not in layers or not band[0] <= pin["y"] <= band[1]:
            failures.append(f"pin {name} at {pin['x']} {pin['y']} on {pin['layer']} is not on the east edge, on M4 or M2, inside the band")
    bit = lambda n: int(re.search(r"\[(\d+)\]$", n).group(1)) if "[" in n else 0
    order = []
    for group in conf["pin_order"]:
        order += sorted((n for n in signal if re.sub(r"\[\d+\]$", "", n) == group), key=bit)
    check(len(order) == len(signal), f"the pin order names {len(order)} of {len(signal)} signal pins")
    heights = [signal[n]["y"] for n in order if signal[n]["y"] is not None]
    check(all(a > b for a, b in zip(heights, heights[1:])), "signal pins run north to south in the settings' order")
    notes.append(f"{len(signal)} signal pins from {min(heights):.3f} to {max(heights):.3f} um, band {band[0]:.3f} to {band[1]:.3f} um")

    # BAND AND LAYERS
    # The band is widened at each edge by band_margin for the tracks that its
    # supply pairs close. Blockages cover it over the full width, but for the
    # pairs, and between them no gap is left wide enough for a wire.
    band_layer = conf["band_layer"]
    margin = float(conf["band_margin"])
    wide = (band[0] - margin, band[1] + margin)
    in_band = sorted((s for s in design["special"] if s[0] == band_layer and s[2] < wide[1] and s[4] > wide[0]),
                     key=lambda s: s[2])
    sets = int(conf["band_m6_sets"])
    check(len(in_band) == 2 * sets, f"{len(in_band)} supply straps on {band_layer} inside the band, {2 * sets} planned")
    core_x1 = die_x1 - float(conf["core_margin_x"])
    check(all(s[1] <= core[0] + 1e-3 and s[3] >= core_x1 - 1e-3 and abs(s[4] - s[2] - float(conf["m6_width"])) < 1e-3 for s in in_band),
          f"the band's straps cross the core and are {conf['m6_width']} um wide")
    centres = [(a[2] + b[4]) / 2 for a, b in zip(in_band[0::2], in_band[1::2])]
    pitch = float(conf["band_m6_pitch"])
    check(all(abs(b - a - pitch) < 0.05 for a, b in zip(centres, centres[1:])),
          f"the band's pairs stand {pitch} um apart: " + ", ".join(f"{c:.3f}" for c in centres))
    # Every strip of the band between two edges of these shapes that is high
    # enough for a wire must be covered across the die, but for gaps too narrow
    # for one.
    rects = [b[1:5] for b in design["blockages"] if b[0] == band_layer and b[2] < wide[1] and b[4] > wide[0]]
    rects += [s[1:5] for s in in_band]
    edges = sorted({wide[0], wide[1]} | {y for r in rects for y in (r[1], r[3]) if wide[0] < y < wide[1]})
    widest = (0.0, None)
    for low, high in zip(edges, edges[1:]):
        if high - low < 0.1:
            continue
        spans = sorted((r[0], r[2]) for r in rects if r[1] <= low + 1e-6 and r[3] >= high - 1e-6)
        reach = die_x0
        for x0, x1 in spans + [(die_x1, die_x1)]:
            if x0 - reach > widest[0]:
                widest = (x0 - reach, (reach, low, x0, high))
            reach = max(reach, x1)
    where = "" if widest[1] is None else " at ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*widest[1])
    check(bool(rects) and widest[0] < 0.1,
          f"blockages on {band_layer} and the straps cover the band from {wide[0]:.3f} to {wide[1]:.3f} um across the die, "
          f"widest gap {widest[0]:.3f} um{where}")
    m5 = [s for s in design["special"] if s[0] == "M5"]
    m6 = [s for s in design["special"] if s[0] == band_layer]
    check(bool(m5) and bool(m6), f"{len(m5)} M5 and {len(m6)} {band_layer} straps")
    top = conf["signal_layers"].split("-")[1]
    above = [layer for layer in design["routed_layers"] if int(layer[1:]) > int(top[1:])]
    check(top == "M6" and not above, f"signal routing stops at {top}" + (f", wires found on {above}" if above else ""))

    # SCAN
    components = design["components"]
    scan_masters = set(conf["scan_pairs"][1::2])
    plain_masters = set(conf["scan_pairs"][0::2])
    scan_flops = {n for n, c in components.items() if c["master"] in scan_masters}
    plain = [n for n, c in components.items() if c["master"] in plain_masters or c["master"].startswith("DFF")]
    check(not plain, f"{len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))
    loads = collections.defaultdict(list)
    driver_of = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            loads[net].append((inst, pin))
    outputs = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            if inst != "PIN" and pin in ("Y", "QN", "Q", "CON", "SN"):
                outputs[(inst, pin)] = net
    out_net = {}
    for (inst, pin), net in outputs.items():
        out_net.setdefault(inst, net)

    def next_stops(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI" and inst in scan_flops:
                found.append((inst, pin))
            elif BUFFERS.match(components.get(inst, {}).get("master", "")) and inst not in seen and inst in out_net:
                seen.add(inst)
                found += next_stops(out_net[inst], seen)
        return found

    chains = int(conf["scan_chains"])
    lengths = []
    visited = set()
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            failures.append(f"no port {port}")
            continue
        net = design["pins"][port]["net"]
        length = 0
        while True:
            stops = next_stops(net, set())
            if len(stops) != 1:
                failures.append(f"chain {chain} forks or ends after {length} flops ({stops[:3]})")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                check(pin == f"scan_out[{chain}]", f"chain {chain} ends at {pin}")
                break
            if inst in visited:
                failures.append(f"chain {chain} meets {inst} twice")
                break
            visited.add(inst)
            length += 1
            net = out_net.get(inst)
            if net is None:
                failures.append(f"{inst} drives nothing")
                break
        lengths.append(length)
    check(len(visited) == len(scan_flops), f"{len(visited)} of {len(scan_flops)} scan flops are on the chains")
    check(len(lengths) == chains and max(lengths) - min(lengths) <= 1, f"{chains} chains of {lengths} flops, balanced to one flop")

    for line in notes:
        print(f"ok    {line}")
    for line in failures:
        print(f"FAIL  {line}")
    print(f"{len(notes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
