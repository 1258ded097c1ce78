#!/usr/bin/env python3
"""Hold the placed top and its flow settings to the die's floorplan targets."""
import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import PLATFORM, read_def  # noqa: E402

ORIENTS = {"R0": "N", "MY": "FN"}
MAX_CHANNEL_UM = 12.0
ASPECT = (3.5, 4.5)
TOP_SIGNAL_LAYER = 7


def settings():
    """The top's flow settings, as Tcl leaves them, by tclsh."""
    script = (f"set platform_dir {PLATFORM}\n"
              "set lib_dir $platform_dir/lib/NLDM\n"
              "source flow/top/settings.tcl\n"
              "foreach name [info globals] {\n"
              "  if {![array exists ::$name]} { puts [list $name [string map {\\n { }} [set ::$name]]] }\n"
              "}\n")
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in out.splitlines():
        name, _, value = line.partition(" ")
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        values[name] = value.split() if " " in value.strip() else value
    return values


def macro_size(master, slice_lef):
    path = slice_lef if master == "cgd_slice" else PLATFORM / "lef" / f"{master}.lef"
    text = pathlib.Path(path).read_text()
    size = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    return float(size.group(1)), float(size.group(2))


def footprint(component, size):
    width, height = size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", default="build/cgd_slice/cgd_slice.lef")
    args = parser.parse_args()

    conf = settings()
    design = read_def(args.def_file)
    failures = []
    passed = []

    def check(ok, message):
        (passed if ok else failures).append(message)

    # DIE
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    check(ASPECT[0] <= aspect <= ASPECT[1], f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.2f}:1")

    # SLICES IN ONE ROW
    names = conf["slice_instances"]
    orients = conf["slice_orients"]
    boxes = {}
    for name, orient in zip(names, orients):
        component = design["components"].get(name)
        if component is None or component["x"] is None:
            failures.append(f"{name} is missing or unplaced")
            continue
        check(component["status"] in ("FIXED", "FIRM"), f"{name} is {component['status']}")
        check(component["orient"] == ORIENTS[orient], f"{name} orientation {component['orient']}, planned {orient}")
        boxes[name] = footprint(component, macro_size(component["master"], args.slice_lef))
    if len(boxes) == 4:
        rows = {box[1] for box in boxes.values()}
        check(len(rows) == 1, f"slices at y {sorted(rows)}")
        order = sorted(names, key=lambda name: boxes[name][0])
        check(order == names, f"slice order west to east {order}")
        for west, east in ((names[0], names[1]), (names[2], names[3])):
            channel = boxes[east][0] - boxes[west][2]
            check(0 <= channel <= MAX_CHANNEL_UM, f"channel {west} to {east} {channel:.3f} um (at most {MAX_CHANNEL_UM})")
        strip = (boxes[names[1]][2], boxes[names[2]][0])
        check(strip[1] > strip[0], f"centre strip from {strip[0]:.3f} to {strip[1]:.3f} um")
    else:
        strip = None

    # CENTRE STRIP MACROS
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (conf["state_master"], conf["ybuf_master"])}
    check(len(macros) == 6, f"{len(macros)} memories in the top")
    state_boxes = []
    ybuf_boxes = []
    for name, component in sorted(macros.items()):
        if component["x"] is None:
            failures.append(f"{name} is unplaced")
            continue
        box = footprint(component, macro_size(component["master"], args.slice_lef))
        if strip:
            check(strip[0] <= box[0] and box[2] <= strip[1], f"{name} inside the centre strip")
        check(component["orient"] in ("N", "FN"), f"{name} stands upright ({component['orient']}), its M4 pin stubs along M4")
        if component["master"] == conf["ybuf_master"]:
            check(y1 - box[3] <= float(conf["core_margin_y"]) + 1.0, f"{name} on the north edge (top at {box[3]:.3f} um)")
            ybuf_boxes.append((name, component, box))
        else:
            state_boxes.append((name, component, box))

    # STATE MEMORY PIN EDGES
    # A state memory's pins lie on the west edge of its master; mirrored (FN) they face
    # east. The edge must face the strip's centre with clear space in front of it.
    if strip:
        centre = (strip[0] + strip[1]) / 2
        clearance = float(conf["pin_clearance"]) + float(conf["macro_halo"])
        for name, component, box in state_boxes:
            faces_east = component["orient"] in ("FN", "S")
            toward_centre = (box[2] <= centre) == faces_east
            check(toward_centre, f"{name} pin edge faces the CG engine ({component['orient']})")
            front = (box[2], box[1], box[2] + clearance, box[3]) if faces_east else (box[0] - clearance, box[1], box[0], box[3])
            blocked = [other for other, _, other_box in state_boxes + ybuf_boxes if other != name
                       and front[0] < other_box[2] and other_box[0] < front[2] and front[1] < other_box[3] and other_box[1] < front[3]]
            check(not blocked, f"{name} has {clearance:.1f} um clear in front of its pins {blocked}")

    # Y-BUFFER PIN EDGES
    # A y-buffer macro's pins face the station at the nearer strip edge, with its
    # clearance in front of them and the station's room up to that edge.
    if strip:
        centre = (strip[0] + strip[1]) / 2
        clearance = float(conf["ybuf_pin_clearance"]) + float(conf["macro_halo"])
        all_boxes = state_boxes + ybuf_boxes
        for name, component, box in ybuf_boxes:
            faces_east = component["orient"] in ("FN", "S")
            outward = (box[2] > centre) == faces_east
            check(outward, f"{name} pin edge faces the station at the strip's edge ({component['orient']})")
            room = strip[1] - box[2] if faces_east else box[0] - strip[0]
            check(room >= clearance, f"{name} has {room:.1f} um up to the strip's edge in front of its pins")
            front = (box[2], box[1], box[2] + clearance, box[3]) if faces_east else (box[0] - clearance, box[1], box[0], box[3])
            blocked = [other for other, _, other_box in all_boxes if other != name
                       and front[0] < other_box[2] and other_box[0] < front[2] and front[1] < other_box[3] and other_box[1] < front[3]]
            check(not blocked, f"{name} has {clearance:.1f} um clear in front of its pins {blocked}")

    # PINS
    pins = design["pins"]
    for side, groups, edge in (("north", conf["north_pins"], y1), ("south", conf["south_pins"], y0)):
        for group in groups:
            members = [pin for name, pin in pins.items() if re.fullmatch(rf"{group}(\[\d+\])?", name)]
            if not members:
                failures.append(f"no pin of {group}")
                continue
            off_edge = [pin for pin in members if pin["y"] is None or abs(pin["y"] - edge) > 1.0]
            check(not off_edge, f"{group}: {len(members)} pins on the {side} edge")
            if strip:
                outside = [pin for pin in members if pin["x"] is None or not strip[0] <= pin["x"] <= strip[1]]
                check(not outside, f"{group}: pins within the centre strip")
            wrong_layer = {pin["layer"] for pin in members} - {conf["pin_layer"]}
            check(not wrong_layer, f"{group}: pins on {conf['pin_layer']}")
    scan_in = [name for name in pins if name.startswith("scan_in[")]
    scan_out = [name for name in pins if name.startswith("scan_out[")]
    check(len(scan_in) == 40 and len(scan_out) == 40, f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs")

    # ROUTING LAYERS
    high = [layer for layer in design["routed_layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER]
    check(not high, f"signal wiring on M1 to M{TOP_SIGNAL_LAYER} only {sorted(design['routed_layers'])}")

    for message in passed:
        print(f"pass  {message}")
    for message in failures:
        print(f"FAIL  {message}")
    print(f"{len(passed)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
