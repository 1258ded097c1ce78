#!/usr/bin/env python3
import argparse
import re
import sys


def read_lef(path, macro):
    """Size, pins ({name: (use, [(layer, box)])}) and obstructions [(layer, box)] of one macro."""
    size = None
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", macro]:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
                pins[pin] = ["SIGNAL", []]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pins[pin][0] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(values) != 4:
                    sys.exit(f"{path}: cannot read '{line.strip()}'")
                shape = (layer, tuple(values))
                if section == "pin":
                    pins[pin][1].append(shape)
                elif section == "obs":
                    obstructions.append(shape)
            elif words[0] == "END" and section == "pin" and words[1:] == [pin]:
                section = None
    if not inside or size is None:
        sys.exit(f"{path}: no macro {macro} with a SIZE")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--band-layer", required=True)
    parser.add_argument("--band", nargs=2, type=float, required=True, help="low and high share of the height")
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--band-margin", type=float, default=0.0, help="um by which the band is widened at each edge")
    parser.add_argument("--supply-pairs", type=int, default=0, help="supply pairs across the band")
    args = parser.parse_args()

    (width, height), pins, obstructions = read_lef(args.lef, args.macro)
    band_low, band_high = args.band[0] * height, args.band[1] * height
    faults = []

    # SIGNAL PINS
    # The top reaches every signal pin on the pin layer, inside the band.
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    for name, shapes in sorted(signals.items()):
        if not shapes:
            faults.append(f"pin {name} has no shape")
        for layer, (x0, y0, x1, y1) in shapes:
            if layer != args.pin_layer:
                faults.append(f"pin {name} has a shape on {layer}")
            if y0 < band_low or y1 > band_high:
                faults.append(f"pin {name} leaves the band at y {y0:.3f} to {y1:.3f}")

    # BAND LAYER
    # The slice's own shapes on the band layer are obstructions. Inside the band,
    # widened at each edge, where the top routes its buses across the slice, the
    # only such shapes are the planned supply pairs, each across the slice, and
    # obstructions over them.
    wide_low, wide_high = band_low - args.band_margin, band_high + args.band_margin
    band_shapes = [box for layer, box in obstructions if layer == args.band_layer]
    supply_shapes = [box for use, shapes in pins.values() if use in ("POWER", "GROUND")
                     for layer, box in shapes if layer == args.band_layer]
    if not band_shapes:
        faults.append(f"no obstruction on {args.band_layer}")
    inside = lambda box: box[1] < wide_high and box[3] > wide_low
    straps = sorted((box for box in supply_shapes if inside(box)), key=lambda box: box[1])
    if len(straps) != 2 * args.supply_pairs:
        faults.append(f"{len(straps)} supply shapes on {args.band_layer} in the band, {2 * args.supply_pairs} planned")
    for x0, y0, x1, y1 in straps:
        if x1 - x0 < 0.9 * width:
            faults.append(f"supply shape ({x0} {y0} {x1} {y1}) in the band does not cross the slice")
    pairs = [(a[1], b[3]) for a, b in zip(straps[0::2], straps[1::2])]
    outside = [box for box in band_shapes + supply_shapes if inside(box)
               and not any(low - 1e-6 <= box[1] and box[3] <= high + 1e-6 for low, high in pairs)]
    for x0, y0, x1, y1 in outside:
        faults.append(f"{args.band_layer} shape ({x0} {y0} {x1} {y1}) lies in the band outside the supply pairs")

    if faults:
        for fault in faults[:20]:
            print(f"FAULT {fault}")
        print(f"ABSTRACT FAIL: {len(faults)} faults in {args.lef}")
        sys.exit(1)
    print(f"ABSTRACT PASS: {args.macro} {width} x {height} um, {len(signals)} signal pins on {args.pin_layer} "
          f"in the band ({band_low:.2f} to {band_high:.2f} um), {args.band_layer} open from {wide_low:.2f} to "
          f"{wide_high:.2f} um but for {len(pairs)} supply pairs at " + ", ".join(f"{low:.3f}-{high:.3f}" for low, high in pairs)
          + f", with {len(band_shapes)} obstruction and {len(supply_shapes)} supply shapes in all")


if __name__ == "__main__":
    main()
