#!/usr/bin/env python3
"""Check the block's abstract LEF against its routed DEF: the macro has the die's size and every pin of the
DEF, and no M7 shape of a pin or an obstruction lies inside the M7 bands that the DEF reserves for the top's
buses. Prints the bands' coordinates."""
import argparse
import re
import sys

DEF_UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
DEF_DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
DEF_BAND = re.compile(r"^\s*- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
DEF_PINS = re.compile(r"^PINS \d+ ;(.*?)^END PINS", re.M | re.S)
DEF_PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", re.M | re.S)
NUMBER = r"(-?\d+(?:\.\d*)?)"
LEF_RECT = re.compile(rf"^\s*RECT\s+(?:MASK \d+\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;", re.M)


def read_def(path, layer):
    with open(path) as stream:
        text = stream.read()
    units = DEF_UNITS.search(text)
    die = DEF_DIE.search(text)
    if not units or not die:
        sys.exit(f"check abstract: FAIL (no UNITS or DIEAREA in {path})")
    scale = float(units.group(1))
    blockages = text.split("\nBLOCKAGES", 1)
    if len(blockages) != 2:
        sys.exit(f"check abstract: FAIL (no BLOCKAGES section in {path})")
    section = blockages[1].split("END BLOCKAGES", 1)[0]
    bands = sorted(tuple(int(value) / scale for value in match.groups()[1:])
                   for match in DEF_BAND.finditer(section) if match.group(1) == layer)
    pins_section = DEF_PINS.search(text)
    pins = set()
    if pins_section:
        for match in DEF_PIN.finditer(pins_section.group(1)):
            if "+ SPECIAL" not in match.group(3) and "USE POWER" not in match.group(3) \
                    and "USE GROUND" not in match.group(3):
                pins.add(match.group(1))
    size = tuple(int(value) / scale for value in die.groups())
    return size, bands, pins


def read_lef(path, macro, layer):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        sys.exit(f"check abstract: FAIL (no MACRO {macro} in {path})")
    body = found.group(1)
    size = re.search(rf"^\s*SIZE {NUMBER} BY {NUMBER} ;", body, re.M)
    pins = {}
    shapes = []
    current = None
    current_layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = words[1]
            pins[current] = ""
        elif words[0] == "OBS":
            current = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "USE" and current in pins:
            pins[current] = words[1]
        elif words[0] == "LAYER":
            current_layer = words[1]
        elif words[0] == "RECT":
            match = LEF_RECT.match(line)
            if not match:
                sys.exit(f"check abstract: FAIL (unparsed line in {path}: {line.strip()})")
            if current_layer == layer:
                shapes.append((current or "?", tuple(float(value) for value in match.groups())))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--bands", type=int, default=4)
    args = parser.parse_args()

    die, bands, def_pins = read_def(args.def_file, args.layer)
    size, lef_pins, shapes = read_lef(args.lef, args.macro, args.layer)
    for index, (x_low, y_low, x_high, y_high) in enumerate(bands):
        print(f"{args.layer} band {index}: x {x_low:.3f} to {x_high:.3f} um, y {y_low:.3f} to {y_high:.3f} um "
              f"({x_high - x_low:.3f} um wide)")

    faults = []
    if len(bands) != args.bands:
        faults.append(f"{len(bands)} {args.layer} bands in the DEF, expected {args.bands}")
    width, height = die[2] - die[0], die[3] - die[1]
    if size is None or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        faults.append(f"macro size {size}, die {width:.3f} x {height:.3f} um")
    missing = sorted(def_pins - set(lef_pins))
    if not def_pins or missing:
        faults.append(f"{len(missing)} of {len(def_pins)} signal pins of the DEF missing from the LEF {missing[:5]}")
    intruders = [(owner, box) for owner, box in shapes
                 if any(box[0] < band[2] and box[2] > band[0] and box[1] < band[3] and box[3] > band[1]
                        for band in bands)]
    pin_shapes = sum(1 for owner, _ in shapes if owner != "OBS")
    print(f"check abstract: {len(shapes)} {args.layer} shapes in the LEF ({pin_shapes} of pins, "
          f"{len(shapes) - pin_shapes} of obstructions), {len(intruders)} inside a band {intruders[:3]}")
    if intruders:
        faults.append(f"{len(intruders)} {args.layer} shapes inside the bands")
    if faults:
        print(f"check abstract: FAIL ({'; '.join(faults)})")
        return 1
    print(f"check abstract: PASS ({len(lef_pins)} pins, size {size[0]} x {size[1]} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
