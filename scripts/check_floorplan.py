#!/usr/bin/env python3
"""Hold the floorplan, the placed design and the flow's settings to the block's floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict, deque

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
UTILIZATION_MAX = 0.525
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
SCAN_CHAINS = 16
M7_SHARE = 1.0 / 3.0
M7_BANDS = 4
TOP_LAYER = 7
SLVT_SHARE = 0.25
BIN_RAMS = 8
CHANNEL_TOLERANCE = 1.0
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, condition, label, detail):
        print(f"{'PASS' if condition else 'FAIL'} {label}: {detail}")
        if not condition:
            self.count += 1


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    """Split a DEF section body into its '- ... ;' statements."""
    body = []
    for part in re.split(r"(?m)^\s*-\s+", text)[1:]:
        body.append(part.rsplit(";", 1)[0] if ";" in part else part)
    return body


def section(text, name):
    match = re.search(rf"(?ms)^{name}\s+\d+\s*;(.*?)^END {name}", text)
    return match.group(1) if match else None


class Def:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"(?m)^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x) * int(step_x) / self.units))
        self.tracks = defaultdict(list)
        for match in re.finditer(r"(?m)^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text):
            axis, start, count, step, layers = match.groups()
            for layer in layers.split():
                self.tracks[(layer, axis)].extend(
                    (int(start) + index * int(step)) / self.units for index in range(int(count)))
        self.components = {}
        for item in statements(section(text, "COMPONENTS") or ""):
            words = item.split()
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, placed.group(4)) if placed else None
            self.components[words[0]] = (words[1], location)
        self.pins = {}
        for item in statements(section(text, "PINS") or ""):
            name = item.split()[0]
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "location": (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units) if placed else None,
                "layers": [(layer, [int(value) / self.units for value in box]) for layer, *box in layers],
            }
        self.blockages = []
        for item in statements(section(text, "BLOCKAGES") or ""):
            kind = item.split()[0]
            layer = re.search(r"\bLAYER\s+(\S+)", item)
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                self.blockages.append({
                    "kind": kind,
                    "soft": "SOFT" in item.split(),
                    "layer": layer.group(1) if layer and kind == "LAYER" else None,
                    "box": [int(value) / self.units for value in box],
                })
        self.wires = []
        for name in ("SPECIALNETS", "NETS"):
            for item in statements(section(text, name) or ""):
                self.wires.extend(self.routed_shapes(name, item))
        self.nets = {}
        for item in statements(section(text, "NETS") or ""):
            name = item.split()[0]
            head = re.split(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|USE|SHAPE)\b", item)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    def routed_shapes(self, kind, item):
        shapes = []
        for wire in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+", item)[1:]:
            words = wire.split()
            if not words:
                continue
            layer = words[0]
            width = 0.0
            if kind == "SPECIALNETS" and len(words) > 1 and re.match(r"^\d+$", words[1]):
                width = int(words[1]) / self.units
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x) / self.units, previous[1] if y == "*" else int(y) / self.units))
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", wire)
            if rect:
                offset = points[0] if points else (0, 0)
                box = [int(value) / self.units for value in rect.groups()]
                shapes.append((layer, [offset[0] + box[0], offset[1] + box[1], offset[0] + box[2], offset[1] + box[3]]))
            elif points:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                shapes.append((layer, [min(xs) - width / 2, min(ys) - width / 2, max(xs) + width / 2, max(ys) + width / 2]))
        return shapes

    def core(self):
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] for row in self.rows)
        top = max(row[1] for row in self.rows) + self.row_height
        return left, bottom, right, top

    @property
    def row_height(self):
        heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(self.rows, key=lambda r: r[1]), sorted(self.rows, key=lambda r: r[1])[1:]) if b[1] > a[1]})
        return heights[0] if heights else 0.27


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def check_utilization(report, floorplan, sizes):
    left, bottom, right, top = floorplan.core()
    area = 0.0
    missing = set()
    for name, (master, _) in floorplan.components.items():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    report.check(not missing, "views", f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    utilization = area / ((right - left) * (top - bottom))
    # release 1.5 keeps room in the outline for a later stage
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE and utilization <= UTILIZATION_MAX,
                 "utilization", f"{utilization:.3f} of the core at the floorplan, target {UTILIZATION}, "
                 f"at most {UTILIZATION_MAX}")


def check_threshold_share(report, design):
    cells = [master for master, _ in design.components.values()
             if re.search(r"_ASAP7_75t_[A-Z]+$", master) and not re.match(r"^(TAPCELL|FILLER|DECAP)", master)]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(cells) if cells else 1.0
    report.check(bool(cells) and share <= SLVT_SHARE, "slvt",
                 f"{slvt} of {len(cells)} cells SLVT ({100 * share:.1f}%), at most {100 * SLVT_SHARE:.0f}%")


def check_outline(report, floorplan, settings):
    width = floorplan.die[2] - floorplan.die[0]
    height = floorplan.die[3] - floorplan.die[1]
    report.check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "outline",
                 f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, target {ASPECT}")
    report.check(float(settings.get("core_utilization", 0)) == UTILIZATION and float(settings.get("core_aspect", 0)) == ASPECT,
                 "settings outline", f"core_utilization {settings.get('core_utilization')}, core_aspect {settings.get('core_aspect')}")


def check_pins(report, design):
    west, east = design.die[0], design.die[2]
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        location = pin["location"]
        if location is None or not pin["layers"]:
            wrong.append(f"{name} unplaced")
            continue
        low = min(location[0] + box[0] for _, box in pin["layers"])
        high = max(location[0] + box[2] for _, box in pin["layers"])
        if pin["direction"] == "INPUT" and abs(low - west) > 0.01:
            wrong.append(f"input {name} at x {low:.2f}")
        elif pin["direction"] == "OUTPUT" and abs(high - east) > 0.01:
            wrong.append(f"output {name} at x {high:.2f}")
        elif pin["direction"] not in ("INPUT", "OUTPUT"):
            wrong.append(f"{name} is {pin['direction']}")
    signals = sum(1 for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    report.check(signals > 0 and not wrong, "pin sides", f"{signals} signal pins, inputs west and outputs east; wrong: {wrong[:5]}")


def macro_boxes(design, sizes, master):
    boxes = []
    for name, (cell, location) in design.components.items():
        if cell != master or location is None or cell not in sizes:
            continue
        x, y, orientation = location
        width, height = sizes[cell]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((name, ORIENTATION.get(orientation, orientation), [x, y, x + width, y + height]))
    return sorted(boxes, key=lambda box: (box[2][1], box[2][0]))


def check_macros(report, design, sizes, settings):
    left, bottom, right, top = design.core()
    bin_rams = macro_boxes(design, sizes, settings["bin_ram_master"])
    gain_rams = macro_boxes(design, sizes, settings["gain_ram_master"])
    report.check(len(bin_rams) == BIN_RAMS and len(gain_rams) == 1, "macro count",
                 f"{len(bin_rams)} bin RAMs and {len(gain_rams)} gain RAM")
    channel = float(settings["bin_ram_channel"])
    faults = []
    rows = {"north": [ram for ram in bin_rams if abs(ram[2][3] - top) < 0.5],
            "south": [ram for ram in bin_rams if abs(ram[2][1] - bottom) < 0.5]}
    for edge, row in rows.items():
        row.sort(key=lambda ram: ram[2][0])
        if len(row) != BIN_RAMS // 2:
            faults.append(f"{len(row)} RAMs against the {edge} edge")
            continue
        for west, east in zip(row[0::2], row[1::2]):
            gap = east[2][0] - west[2][2]
            if west[1] != "MY" or east[1] != "R0":
                faults.append(f"pair {west[0]} {west[1]}, {east[0]} {east[1]}")
            if abs(gap - channel) > CHANNEL_TOLERANCE:
                faults.append(f"channel {gap:.2f} um beside {west[0]}")
    for name, orientation, box in gain_rams:
        if abs(box[0] - left) > 0.5 or orientation != "MY":
            faults.append(f"gain RAM {name} {orientation} at x {box[0]:.2f}")
    report.check(len(bin_rams) == BIN_RAMS and not faults, "macro placement",
                 f"R0/MY pairs with {channel} um channels on the north and south edges, gain RAM west; faults: {faults[:5]}")
    return bin_rams + gain_rams


def check_keepouts(report, design, rams, settings):
    width = float(settings["ram_pin_keepout"])
    soft = [blockage["box"] for blockage in design.blockages if blockage["kind"] == "PLACEMENT" and blockage["soft"]]
    missing = []
    for name, orientation, box in rams:
        pin_edge = box[2] if orientation == "MY" else box[0]
        found = False
        for keepout in soft:
            touches = abs(keepout[0] - pin_edge) < 0.01 or abs(keepout[2] - pin_edge) < 0.01
            if touches and keepout[2] - keepout[0] >= width - 0.01 and keepout[1] <= box[1] + 0.01 and keepout[3] >= box[3] - 0.01:
                found = True
        if not found:
            missing.append(name)
    report.check(bool(rams) and not missing, "keep-outs",
                 f"{len(rams) - len(missing)} of {len(rams)} RAMs with a {width} um soft keep-out on the pin side; missing: {missing[:5]}")


def check_layers(report, design, settings):
    def within(spec):
        low, high = (layer_number(name) for name in spec.split("-"))
        return low is not None and high is not None and 1 <= low <= high == TOP_LAYER
    high = [layer for layer, _ in design.wires if (layer_number(layer) or 0) > TOP_LAYER]
    high += [layer for pin in design.pins.values() for layer, _ in pin["layers"] if (layer_number(layer) or 0) > TOP_LAYER]
    report.check(within(settings["signal_layers"]) and within(settings["clock_layers"]) and not high, "routing layers",
                 f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, {len(high)} shapes above M{TOP_LAYER}")


def check_bands(report, design, settings):
    die_bottom, die_top = design.die[1], design.die[3]
    bands = sorted((blockage["box"] for blockage in design.blockages if blockage["layer"] == "M7"), key=lambda box: box[0])
    tracks = design.tracks.get(("M7", "X"), [])
    report.check(int(settings["m7_band_count"]) == M7_BANDS and len(bands) == M7_BANDS, "M7 band count",
                 f"{len(bands)} bands, settings {settings['m7_band_count']}, target {M7_BANDS}")
    if not bands or not tracks:
        report.check(False, "M7 tracks", f"{len(tracks)} M7 tracks and {len(bands)} bands to count")
        return
    pitch = tracks[1] - tracks[0] if len(tracks) > 1 else 0.064
    widths = [box[2] - box[0] for box in bands]
    centers = [(box[0] + box[2]) / 2 for box in bands]
    spacings = [b - a for a, b in zip(centers, centers[1:])]
    full_height = all(box[1] <= die_bottom + 0.01 and box[3] >= die_top - 0.01 for box in bands)
    even = max(widths) - min(widths) <= pitch + 0.001 and (not spacings or max(spacings) - min(spacings) <= 2 * pitch + 0.001)
    report.check(full_height and even, "M7 band shape",
                 f"widths {min(widths):.3f} to {max(widths):.3f} um, centre spacing {min(spacings, default=0):.3f} to {max(spacings, default=0):.3f} um, full height {full_height}")
    blocked = sum(1 for x in tracks if any(box[0] <= x <= box[2] for box in bands))
    report.check(blocked >= M7_SHARE * len(tracks), "M7 reservation",
                 f"{blocked} of {len(tracks)} M7 tracks in the bands ({blocked / len(tracks):.1%}), target a third")
    intruders = [box for layer, box in design.wires if layer == "M7" and any(box[0] < band[2] and box[2] > band[0] for band in bands)]
    intruders += [box for pin in design.pins.values() for layer, box in pin["layers"]
                  if layer == "M7" and pin["location"] and any(
                      pin["location"][0] + box[0] < band[2] and pin["location"][0] + box[2] > band[0] for band in bands)]
    report.check(not intruders, "M7 bands clear", f"{len(intruders)} M7 shapes inside the bands {intruders[:3]}")


def check_scan(report, design, settings):
    report.check(int(settings["scan_chain_count"]) == SCAN_CHAINS, "settings chains",
                 f"scan_chain_count {settings['scan_chain_count']}, target {SCAN_CHAINS}")
    pins_by_net = defaultdict(list)
    for net, connections in design.nets.items():
        for owner, pin in connections:
            pins_by_net[net].append((owner, pin))
    net_of = {}
    for net, connections in pins_by_net.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDF")}
    plain = [name for name, (master, _) in design.components.items() if re.match(r"^DFF|^ASYNC_DFF", master)]
    report.check(bool(flops) and not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} flops without scan {plain[:3]}")

    def successors(net):
        found = []
        queue = deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            for owner, pin in pins_by_net.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif owner in flops and pin == "SI":
                    found.append((owner, pin))
                elif owner != "PIN" and pin == "A" and BUFFER.match(design.components.get(owner, ("", None))[0]):
                    output = net_of.get((owner, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    lengths = []
    visited = set()
    faults = []
    for chain in range(SCAN_CHAINS):
        start = net_of.get(("PIN", f"scan_in[{chain}]")) or net_of.get(("PIN", f"scan_in\\[{chain}\\]"))
        if start is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            continue
        net = start
        length = 0
        while True:
            found = successors(net)
            if len(found) != 1:
                faults.append(f"chain {chain} branches or stops after {length} flops ({len(found)} successors)")
                break
            owner, pin = found[0]
            if owner == "PIN":
                if pin.replace("\\", "") != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if owner in visited:
                faults.append(f"chain {chain} meets {owner} twice")
                break
            visited.add(owner)
            length += 1
            net = net_of.get((owner, "QN"))
            if net is None:
                faults.append(f"chain {chain} stops at {owner}")
                break
        lengths.append(length)
    report.check(not faults, "scan chains", f"{len(lengths)} chains traced from scan_in to scan_out; faults: {faults[:4]}")
    if lengths:
        spread = max(lengths) - min(lengths)
        report.check(len(lengths) == SCAN_CHAINS and spread <= max(2, 0.01 * max(lengths)), "chain lengths",
                     f"{min(lengths)} to {max(lengths)} flops")
    report.check(bool(flops) and visited == flops, "chain coverage", f"{len(visited)} of {len(flops)} scan flops on chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    arguments = parser.parse_args()

    report = Failures()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.lef)
        floorplan = Def(arguments.floorplan)
        placed = Def(arguments.placed)
        check_outline(report, floorplan, settings)
        check_utilization(report, floorplan, sizes)
        check_pins(report, placed)
        rams = check_macros(report, placed, sizes, settings)
        check_keepouts(report, placed, rams, settings)
        check_layers(report, placed, settings)
        check_bands(report, placed, settings)
        check_scan(report, placed, settings)
        check_threshold_share(report, placed)
    except Exception as error:
        report.check(False, "run", f"{type(error).__name__}: {error}")
    print(f"floorplan check: {'FAIL' if report.count else 'PASS'} ({report.count} failed)")
    return 1 if report.count else 0


if __name__ == "__main__":
    sys.exit(main())
