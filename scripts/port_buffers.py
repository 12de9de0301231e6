#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys
from collections import defaultdict

PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ROTATED = {"E", "W", "FE", "FW"}
BUS_INDEX = re.compile(r"\\?\[\d+\\?\]$")
INTERFACES = ("s_axis", "m_axis")


class ParseError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line_number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = macros.setdefault(words[1], {"size": None, "pins": {}})
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        raise ParseError(f"{path}:{line_number}: unparsed SIZE of {name}")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
    if not macros:
        raise ParseError(f"no MACRO in {' '.join(paths)}")
    return macros


def statements(lines, end, path):
    words = []
    start = None
    for line_number, line in lines:
        stripped = line.strip()
        if not words and stripped.startswith(end):
            return
        if not stripped:
            continue
        if not words:
            start = line_number
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield start, words
            words = []
    raise ParseError(f"{path}: no {end} line")


def point(words, index, where):
    try:
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError
        return int(words[index + 1]), int(words[index + 2])
    except (IndexError, ValueError):
        raise ParseError(f"{where}: no point after {words[index - 1]}")


def read_pin(words, where):
    if words[0] != "-" or len(words) < 3:
        raise ParseError(f"{where}: unparsed pin")
    pin = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL", "special": False, "points": []}
    for index, word in enumerate(words):
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "SPECIAL":
            pin["special"] = True
        elif word in PLACEMENTS:
            pin["points"].append(point(words, index + 1, where))
    if pin["net"] is None:
        raise ParseError(f"{where}: pin {pin['name']} has no NET")
    return pin


def read_component(words, where):
    if words[0] != "-" or len(words) < 4:
        raise ParseError(f"{where}: unparsed component")
    for index, word in enumerate(words):
        if word in PLACEMENTS:
            x, y = point(words, index + 1, where)
            if index + 5 >= len(words) or words[index + 5] == ";":
                raise ParseError(f"{where}: component {words[1]} has no orientation")
            return words[1], (words[2], x, y, words[index + 5])
    return words[1], (words[2], None, None, None)


def read_connections(words, where):
    connections = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"{where}: unparsed connection of net {words[1]}")
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    return connections


def read_def(path):
    units = None
    ended = False
    pins = []
    components = {}
    nets = {}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for line_number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                    raise ParseError(f"{path}:{line_number}: unparsed UNITS line")
                units = int(words[3])
                continue
            if words[0] not in ("PINS", "COMPONENTS", "NETS"):
                continue
            section = words[0]
            if len(words) != 3 or not words[1].isdigit():
                raise ParseError(f"{path}:{line_number}: unparsed {section} line")
            port_nets = {pin["net"] for pin in pins}
            count = 0
            for start, statement in statements(lines, f"END {section}", path):
                where = f"{path}:{start}"
                count += 1
                if section == "PINS":
                    pins.append(read_pin(statement, where))
                elif section == "COMPONENTS":
                    name, placement = read_component(statement, where)
                    components[name] = placement
                elif statement[0] != "-" or len(statement) < 3:
                    raise ParseError(f"{where}: unparsed net")
                elif statement[1] in port_nets:
                    nets[statement[1]] = read_connections(statement, where)
            if count != int(words[1]):
                raise ParseError(f"{path}: {count} statements in {section}, its header says {words[1]}")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN line")
    if units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not pins or not components or not nets:
        raise ParseError(f"{path}: no PINS, COMPONENTS or NETS section")
    return units, pins, components, nets


def outline(placement, macro, units):
    _, x, y, orientation = placement
    width, height = macro["size"]
    if orientation in ROTATED:
        width, height = height, width
    x, y = x / units, y / units
    return x, y, x + width, y + height


def distance(pin_point, box):
    x, y = pin_point
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def measure(def_path, lef_paths, skip):
    macros = read_lefs(lef_paths)
    units, pins, components, nets = read_def(def_path)
    faults = []
    results = []
    ports_of_net = defaultdict(list)
    for pin in pins:
        ports_of_net[pin["net"]].append(pin["name"])
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND") or pin["name"] in skip:
            continue
        name = pin["name"]
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            faults.append(f"{name}: direction {pin['direction']}")
            continue
        if not pin["points"]:
            faults.append(f"{name}: pin not placed")
            continue
        connections = nets.get(pin["net"])
        if connections is None:
            faults.append(f"{name}: net {pin['net']} not in NETS")
            continue
        if len(ports_of_net[pin["net"]]) > 1:
            faults.append(f"{name}: net {pin['net']} joins ports {' '.join(ports_of_net[pin['net']])}")
            continue
        cells = sorted({instance for instance, _ in connections if instance != "PIN"})
        if len(cells) != 1:
            faults.append(f"{name}: {len(cells)} cells on its net {' '.join(cells[:4])}")
            continue
        cell = cells[0]
        if cell not in components:
            faults.append(f"{name}: cell {cell} not in COMPONENTS")
            continue
        placement = components[cell]
        macro = macros.get(placement[0])
        if macro is None or macro["size"] is None:
            faults.append(f"{name}: master {placement[0]} of {cell} not in the LEFs")
            continue
        if placement[1] is None:
            faults.append(f"{name}: cell {cell} not placed")
            continue

        # the port's pin on the cell must face the port: a load for an input, the driver for an output
        expected = pin["direction"]
        directions = [macro["pins"].get(cell_pin) for instance, cell_pin in connections if instance == cell]
        if directions != [expected]:
            faults.append(f"{name}: {cell} pins on the net are {directions}, expected one {expected}")
            continue
        box = outline(placement, macro, units)
        points = [(x / units, y / units) for x, y in pin["points"]]
        results.append({"port": name, "direction": expected, "cell": cell, "master": placement[0],
                        "distance": min(distance(point, box) for point in points)})
    if not results:
        faults.append("no signal port measured")
    return results, faults


def port_group(name, direction):
    base = BUS_INDEX.sub("", name)
    for interface in INTERFACES:
        if base.startswith(interface + "_"):
            return f"{interface} {direction.lower()}s"
    return base


def group_rst(results, source, limit):
    groups = defaultdict(list)
    for result in results:
        groups[port_group(result["port"], result["direction"])].append(result)
    lines = [f".. generated by scripts/port_buffers.py from {source}", "",
             f"Distance of each port's buffer from its pin, from the pin's placed point to the nearest point of "
             f"the cell's outline (Euclidean). The limit is {limit:g} um.", "",
             ".. list-table:: Port buffer distance by port group", "   :header-rows: 1",
             "   :widths: 20 30 8 10 10 22 10", ""]
    header = ["Group", "Ports", "Count", "Mean (um)", "Worst (um)", "Worst port", f"Above {limit:g} um"]
    body = []
    for group in sorted(groups):
        members = groups[group]
        signals = sorted({BUS_INDEX.sub("", member["port"]) for member in members})
        worst = max(members, key=lambda member: member["distance"])
        body.append([group, ", ".join(signals), str(len(members)),
                     f"{statistics.mean(member['distance'] for member in members):.2f}",
                     f"{worst['distance']:.2f}", worst["port"],
                     str(sum(1 for member in members if member["distance"] > limit))])
    worst = max(results, key=lambda result: result["distance"])
    body.append(["All", "", str(len(results)), f"{statistics.mean(result['distance'] for result in results):.2f}",
                 f"{worst['distance']:.2f}", worst["port"],
                 str(sum(1 for result in results if result["distance"] > limit))])
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="distance of each signal port's buffer (an input's single load, an output's driver) from its "
                    "pin in a DEF, Euclidean, from the pin's placed point to the nearest point of the cell's "
                    "placed outline")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the masters' sizes and pins")
    parser.add_argument("--limit", type=float, default=5.0, help="largest distance in um")
    parser.add_argument("--skip", nargs="*", default=["clk"], help="ports without a buffer")
    parser.add_argument("--rst", help="write the distances by port group as RST")
    arguments = parser.parse_args()

    try:
        results, faults = measure(arguments.def_file, arguments.lef, set(arguments.skip))
    except (OSError, UnicodeDecodeError, ParseError, ValueError, IndexError) as error:
        print(f"port buffers: FAIL ({error})")
        return 1

    if results:
        results.sort(key=lambda result: -result["distance"])
        over = [result for result in results if result["distance"] > arguments.limit]
        print(f"port buffers: {len(results)} ports of {arguments.def_file}, worst {results[0]['distance']:.2f} um, "
              f"mean {statistics.mean(result['distance'] for result in results):.2f} um, "
              f"{len(over)} above {arguments.limit:g} um")
        print(f"{'port':<22} {'direction':<10} {'cell':<16} {'master':<22} {'distance (um)':>13}")
        for result in results[:5]:
            print(f"{result['port']:<22} {result['direction']:<10} {result['cell']:<16} {result['master']:<22} "
                  f"{result['distance']:>13.2f}")
        for result in over:
            faults.append(f"{result['port']}: {result['cell']} is {result['distance']:.2f} um from its pin")
        if arguments.rst:
            with open(arguments.rst, "w") as stream:
                stream.write(group_rst(results, arguments.def_file, arguments.limit))
            print(f"port buffers: table in {arguments.rst}")

    for fault in faults:
        print(f"port buffers: {fault}")
    if faults:
        print(f"port buffers: FAIL ({len(faults)} faults)")
        return 1
    print(f"port buffers: PASS (every port buffer within {arguments.limit:g} um of its pin)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
