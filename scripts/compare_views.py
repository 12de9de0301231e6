#!/usr/bin/env python3
"""Compare the hand-off views of two releases of lamoille_pdaf: outline, pin order and LEF pins, the M7 bands,
supply pins, Liberty models, the views' constraints (period, uncertainty, port delays and the budgets they leave
inside), the netlist (instances, cells and connections), the parasitics of each corner by net, scan chains, clock
tree and power figures. Every row comes from reading both
files. Prints one row per item (item | old | new | same/changed) and can write them as an RST list-table."""
import argparse
import json
import os
import re
import sys

BLOCK = "lamoille_pdaf"
LAYER = "M7"
CORNER_MODES = ["ss_func", "tt_func", "ff_func", "ss_shift", "ff_shift"]
DEF_UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
DEF_DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
DEF_BAND = re.compile(r"^\s*- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
NUMBER = r"(-?\d+(?:\.\d*)?)"
LEF_RECT = re.compile(rf"^\s*RECT\s+(?:MASK \d+\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;", re.M)
LIB_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}
POWER_UNITS = {"1pw": 1e-3, "10pw": 1e-2, "100pw": 0.1, "1nw": 1.0, "10nw": 10.0, "100nw": 100.0, "1uw": 1e3,
               "1mw": 1e6}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
FIGURES = ["period_ns", "power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"]
MODES = ["func", "shift"]
SDC_CLOCK = re.compile(r"^create_clock .*-period (\S+)", re.M)
SDC_UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) (\S+)", re.M)
SDC_DELAY = re.compile(r"^set_(input|output)_delay (\S+) .*-(max|min) .*?(?:-reference_pin \[get_pins \{(\S+)\}\] )?\[get_ports \{([^}]*)\}\]", re.M)


def fail(message):
    sys.exit(f"compare views: FAIL ({message})")


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number_text(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def compare_numbers(rows, item, old, new, unit=""):
    status = "same" if old == new else f"changed ({new - old:+.4g}{unit})"
    rows.append((item, f"{number_text(old)}{unit}", f"{number_text(new)}{unit}", status))


def read_def(path):
    text = read_text(path)
    units = DEF_UNITS.search(text)
    die = DEF_DIE.search(text)
    blockages = text.split("\nBLOCKAGES", 1)
    if not units or not die or len(blockages) != 2:
        fail(f"no UNITS, DIEAREA or BLOCKAGES section in {path}")
    scale = float(units.group(1))
    section = blockages[1].split("END BLOCKAGES", 1)[0]
    bands = sorted(tuple(int(value) / scale for value in match.groups()[1:])
                   for match in DEF_BAND.finditer(section) if match.group(1) == LAYER)
    if not bands:
        fail(f"no {LAYER} blockages in {path}")
    die_box = tuple(int(value) / scale for value in die.groups())
    return (die_box[2] - die_box[0], die_box[3] - die_box[1]), bands


def read_lef(path):
    text = read_text(path)
    found = re.search(rf"^MACRO {BLOCK}\s*$(.*?)^END {BLOCK}\s*$", text, re.M | re.S)
    if not found:
        fail(f"no MACRO {BLOCK} in {path}")
    body = found.group(1)
    size = re.search(rf"^\s*SIZE {NUMBER} BY {NUMBER} ;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    obstructions = []
    current = None
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = words[1]
            pins[current] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            current = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "DIRECTION" and current in pins:
            pins[current]["direction"] = words[1]
        elif words[0] == "USE" and current in pins:
            pins[current]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"{words[0]} shapes are not compared, found in {path}: {line.strip()}")
        elif words[0] == "RECT":
            match = LEF_RECT.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line.strip()}")
            shape = (layer, tuple(float(value) for value in match.groups()))
            if current == "OBS":
                obstructions.append(shape)
            elif current in pins:
                pins[current]["shapes"].append(shape)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def parse_liberty(path):
    """Returns the library group as nested dicts: type, args, attributes, complex attributes and groups."""
    tokens = [token for token in LIB_TOKEN.findall(read_text(path))
              if not token.startswith("/*") and token != "\\"]
    position = 0

    def find(token, start):
        if token not in tokens[start:]:
            raise ValueError(f"unexpected end of file, '{token}' missing")
        return tokens.index(token, start)

    def parse_group(kind, args):
        nonlocal position
        group = {"type": kind, "args": args, "attributes": {}, "complex": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = find(";", position)
                group["attributes"][name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = find(")", position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    group["groups"].append(parse_group(name, values))
                    position += 1
                else:
                    group["complex"].setdefault(name, []).append(values)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return group

    try:
        if tokens[0] != "library" or tokens[1] != "(":
            raise ValueError("no library group")
        end = find(")", 0)
        if tokens[end + 1] != "{":
            raise ValueError("no library group")
        position = end + 2
        library = parse_group("library", tokens[2:end])
        if position != len(tokens) - 1:
            raise ValueError("unexpected end of file, library group not closed")
        return library
    except IndexError:
        fail(f"cannot parse Liberty {path}: unexpected end of file")
    except ValueError as error:
        fail(f"cannot parse Liberty {path}: {error}")


def liberty_model(path):
    library = parse_liberty(path)
    attributes = library["attributes"]
    time_unit = attributes.get("time_unit", "").replace(" ", "")
    cap_unit = [value.lower() for value in library["complex"].get("capacitive_load_unit", [[None, None]])[0]]
    power_unit = attributes.get("leakage_power_unit", "1nW").replace(" ", "").lower()
    if time_unit not in TIME_UNITS or cap_unit[1] not in CAP_UNITS or power_unit not in POWER_UNITS:
        fail(f"unknown time, capacitance or leakage unit in {path}")
    to_ps = TIME_UNITS[time_unit]
    to_ff = float(cap_unit[0]) * CAP_UNITS[cap_unit[1]]
    to_nw = POWER_UNITS[power_unit]

    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or "area" not in cells[0]["attributes"]:
        fail(f"expected one cell with an area in {path}")
    cell = cells[0]
    pin_groups = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            pin_groups.append(group)
        elif group["type"] == "bus":
            pin_groups += [member for member in group["groups"] if member["type"] == "pin"]

    capacitance = {}
    clock_pins = []
    arcs = {}
    for pin in pin_groups:
        name = pin["args"][0]
        if "capacitance" not in pin["attributes"]:
            fail(f"pin {name} has no capacitance in {path}")
        capacitance[name] = float(pin["attributes"]["capacitance"]) * to_ff
        if pin["attributes"].get("clock") == "true":
            clock_pins.append(name)
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            values = [float(number) for table in timing["groups"] if table["type"] in TABLES
                      for row in table["complex"].get("values", []) for text in row
                      for number in text.split(",")]
            if not values:
                continue
            # the model writes early clock-to-output times in the arcs that carry an sdf_cond
            early = "sdf_cond" in timing["attributes"]
            key = (name, timing["attributes"].get("related_pin", "-"), timing["attributes"].get("timing_type", "-"),
                   early)
            arcs[key] = max(arcs.get(key, float("-inf")), max(values) * to_ps)

    leakage = cell["attributes"].get("cell_leakage_power")
    leakage_groups = [float(group["attributes"]["value"]) for group in cell["groups"]
                      if group["type"] == "leakage_power" and "value" in group["attributes"]]
    if leakage is not None:
        leakage = float(leakage) * to_nw
    elif leakage_groups:
        leakage = max(leakage_groups) * to_nw
    return {"area": float(cell["attributes"]["area"]), "capacitance": capacitance, "clock_pins": clock_pins,
            "arcs": arcs, "leakage": leakage}


def arc_kind(timing_type):
    if timing_type.startswith("setup") or timing_type.startswith("recovery"):
        return "setup"
    if timing_type.startswith("hold") or timing_type.startswith("removal"):
        return "hold"
    if timing_type in ("rising_edge", "falling_edge", "combinational"):
        return "clock to output"
    return "clock pin"


def arc_name(key):
    pin, related, timing_type, early = key
    source = f" from {related}" if related != "-" else ""
    return f"{pin}{source} {timing_type}{' early' if early else ''}"


def compare_liberty(rows, name, old_path, new_path, bound=None):
    """Compare two Liberty models. With a bound (fF, fraction), return the pins whose capacitance moved by more
    than the larger of the two."""
    old = liberty_model(old_path)
    new = liberty_model(new_path)
    label = f"{name} lib"
    compare_numbers(rows, f"{label} cell area (um2)", old["area"], new["area"])

    common = sorted(set(old["capacitance"]) & set(new["capacitance"]))
    missing = len(set(old["capacitance"]) ^ set(new["capacitance"]))
    worst_pin, worst_change = None, 0.0
    for pin in common:
        before, after = old["capacitance"][pin], new["capacitance"][pin]
        change = (after - before) / before if before else after - before
        if abs(change) > abs(worst_change) or worst_pin is None:
            worst_pin, worst_change = pin, change
    status = "same" if worst_change == 0 and not missing else \
        f"changed (max {worst_change * 100:+.2f}% on {worst_pin}, {missing} pins in one only)"
    rows.append((f"{label} pin capacitance", f"{len(old['capacitance'])} pins",
                 f"{len(new['capacitance'])} pins", status))
    beyond = []
    if bound is not None:
        absolute, relative = bound
        worst_pin, worst_excess = None, None
        for pin in common:
            before, after = old["capacitance"][pin], new["capacitance"][pin]
            allowed = max(absolute, relative * before)
            excess = abs(after - before) - allowed
            if worst_excess is None or excess > worst_excess:
                worst_pin, worst_excess = pin, excess
            if excess > 0:
                beyond.append(f"{name} {pin} {before:.3f} to {after:.3f} fF")
        if missing:
            beyond.append(f"{name}: {missing} pins in one model only")
        worst = worst_pin and (f"{worst_pin} {old['capacitance'][worst_pin]:.3f} to "
                               f"{new['capacitance'][worst_pin]:.3f} fF")
        rows.append((f"{label} pin capacitance within {absolute} fF or {relative * 100:.0f}%",
                     f"{len(common)} pins", f"{len(common) - len(beyond)} within",
                     f"changed ({len(beyond)} beyond the bound)" if beyond else f"within the bound (closest {worst})"))

    if len(old["clock_pins"]) != 1 or len(new["clock_pins"]) != 1:
        fail(f"expected one clock pin in {old_path} and {new_path}")
    clock_old, clock_new = old["clock_pins"][0], new["clock_pins"][0]
    item = f"{label} clock pin capacitance (fF)"
    if clock_old != clock_new:
        rows.append((item, clock_old, clock_new, "changed (clock pin)"))
    else:
        compare_numbers(rows, f"{item}, {clock_old}", old["capacitance"][clock_old],
                        new["capacitance"][clock_new])

    only = set(old["arcs"]) ^ set(new["arcs"])
    kinds = sorted({arc_kind(key[2]) for key in set(old["arcs"]) | set(new["arcs"])})
    for kind in kinds:
        keys = sorted(key for key in set(old["arcs"]) & set(new["arcs"]) if arc_kind(key[2]) == kind)
        kind_only = sum(1 for key in only if arc_kind(key[2]) == kind)
        worst = max(keys, key=lambda key: abs(new["arcs"][key] - old["arcs"][key]), default=None)
        change = new["arcs"][worst] - old["arcs"][worst] if worst else 0.0
        count_old = sum(1 for key in old["arcs"] if arc_kind(key[2]) == kind)
        count_new = sum(1 for key in new["arcs"] if arc_kind(key[2]) == kind)
        notes = [f"max {change:+.2f} ps on {arc_name(worst)}"] if change else []
        notes += [f"{kind_only} arcs in one only"] if kind_only else []
        status = f"changed ({', '.join(notes)})" if notes else "same"
        rows.append((f"{label} {kind} arcs", f"{count_old} arcs", f"{count_new} arcs", status))

    item = f"{label} leakage (nW)"
    if old["leakage"] is None and new["leakage"] is None:
        rows.append((item, "none in file", "none in file", "same"))
    elif old["leakage"] is None or new["leakage"] is None:
        rows.append((item, str(old["leakage"]), str(new["leakage"]), "changed"))
    else:
        compare_numbers(rows, item, old["leakage"], new["leakage"])
    return beyond


def read_scan_chains(path):
    chains = {}
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 8 or words[4] != "length" or words[6] != "inverting":
                fail(f"unparsed chain line in {path}: {line.strip()}")
            current = {"ports": (words[2], words[3]), "length": int(words[5]), "flops": []}
            chains[int(words[1])] = current
        elif current is not None and len(words) == 2 and words[0] == str(len(current["flops"])):
            current["flops"].append(words[1])
        else:
            fail(f"unparsed line in {path}: {line.strip()}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} of {path} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    if not chains:
        fail(f"no scan chains in {path}")
    return chains


def chain_summary(chains):
    lengths = [chain["length"] for chain in chains.values()]
    return f"{min(lengths)} to {max(lengths)}, {sum(lengths)} flops"


def read_sdc(path):
    """Clock period, uncertainty, port delays and their reference pins of a view SDC."""
    text = read_text(path)
    clocks = SDC_CLOCK.findall(text)
    if len(clocks) != 1:
        fail(f"{len(clocks)} create_clock lines in {path}")
    uncertainty = dict(SDC_UNCERTAINTY.findall(text))
    delays = {"input": {}, "output": {}}
    references = set()
    for kind, value, side, reference, ports in SDC_DELAY.findall(text):
        for port in ports.split():
            delays[kind].setdefault(port, {})[side] = float(value)
        if reference:
            references.add(reference)
    counted = len(re.findall(r"^set_(input|output)_delay ", text, re.M))
    if counted != len(SDC_DELAY.findall(text)):
        fail(f"unparsed port delay lines in {path}")
    if not delays["input"] or not delays["output"] or set(uncertainty) != {"setup", "hold"}:
        fail(f"no port delays or clock uncertainty in {path}")
    return {"period": float(clocks[0]), "uncertainty": {side: float(value) for side, value in uncertainty.items()},
            "delays": delays, "references": references}


def delay_summary(delays, side, offset=None):
    counts = {}
    for values in delays.values():
        if side in values:
            value = values[side] if offset is None else offset - values[side]
            counts[value] = counts.get(value, 0) + 1
    return ", ".join(f"{number_text(value)} on {count} port{'' if count == 1 else 's'}" for value, count in sorted(counts.items()))


def compare_sdc(rows, mode, old, new):
    compare_numbers(rows, f"SDC {mode} clock period", old["period"], new["period"], " ps")
    for side in ("setup", "hold"):
        compare_numbers(rows, f"SDC {mode} clock uncertainty, {side}", old["uncertainty"][side],
                        new["uncertainty"][side], " ps")
    for kind in ("input", "output"):
        old_ports, new_ports = set(old["delays"][kind]), set(new["delays"][kind])
        rows.append((f"SDC {mode} ports with an {kind} delay", f"{len(old_ports)} ports", f"{len(new_ports)} ports",
                     "same" if old_ports == new_ports else "changed"))
        for side in ("max", "min"):
            old_text = delay_summary(old["delays"][kind], side)
            new_text = delay_summary(new["delays"][kind], side)
            rows.append((f"SDC {mode} {kind} delays, {side} (ps)", old_text, new_text,
                         "same" if old_text == new_text else "changed"))
        old_text = delay_summary(old["delays"][kind], "max", old["period"] - old["uncertainty"]["setup"])
        new_text = delay_summary(new["delays"][kind], "max", new["period"] - new["uncertainty"]["setup"])
        rows.append((f"SDC {mode} {kind} budget inside the block, period less delay and setup uncertainty (ps)",
                     old_text, new_text, "same" if old_text == new_text else "changed"))
    old_text, new_text = " ".join(sorted(old["references"])), " ".join(sorted(new["references"]))
    rows.append((f"SDC {mode} reference pin of the port delays (register nearest the mean clock arrival)",
                 old_text or "none", new_text or "none", "same" if old_text == new_text else "changed"))


def read_clock(path):
    figures = {}
    for line in read_text(path).splitlines():
        for label in ("insertion delay (late mean)", "skew (late max - late min)"):
            if line.startswith(label):
                figures[label] = float(line[len(label):].split()[0])
    if len(figures) != 2:
        fail(f"no insertion delay or skew line in {path}")
    return figures


def read_figures(path):
    """The figures of a sign-off report.json, or of a CSV excerpt written by scripts/signoff_figures.py."""
    try:
        text = read_text(path)
        if path.endswith(".csv"):
            rows = [line.split(",") for line in text.splitlines() if line and not line.startswith("#")]
            if rows[0] != ["figure", "value"]:
                fail(f"unexpected header in {path}")
            figures = {figure: value for figure, value in rows[1:]}
        else:
            figures = json.loads(text)["figures"]
        return {name: float(figures[name]) for name in FIGURES}
    except (ValueError, KeyError, TypeError, IndexError) as error:
        fail(f"cannot read the figures of {path}: {error}")


def read_netlist(path):
    """Instances of a flat gate netlist: name -> (cell, {pin: net})."""
    text = read_text(path)
    instances = {}
    body = text[text.index(";", text.index("module ")) + 1:]
    for match in re.finditer(r"^\s*((?:\\\S+|[\w$]+))\s+((?:\\\S+|[\w$\[\]]+))\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances[name] = (cell, tuple(sorted(re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins))))
    if not instances:
        fail(f"no instance in {path}")
    return instances


def compare_netlists(rows, old_path, new_path):
    old, new = read_netlist(old_path), read_netlist(new_path)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    common = set(old) & set(new)
    recelled = sorted(name for name in common if old[name][0] != new[name][0])
    rewired = sorted(name for name in common if old[name][0] == new[name][0] and old[name][1] != new[name][1])
    rows.append(("netlist instances", f"{len(old)}", f"{len(new)}",
                 "same" if not added and not removed else
                 f"changed ({len(added)} added: {', '.join(f'{n} {new[n][0]}' for n in added[:3])}; "
                 f"{len(removed)} removed {removed[:3]})"))
    rows.append(("netlist instances with another cell", f"{len(common)} in both", f"{len(recelled)} differ",
                 "same" if not recelled else f"changed ({', '.join(recelled[:3])})"))
    rows.append(("netlist instances with other connections", f"{len(common)} in both", f"{len(rewired)} differ",
                 "same" if not rewired else f"changed ({', '.join(rewired[:3])})"))


def read_spef(path):
    """Each net's parasitics: name -> (total capacitance, hash of its section), with the name map applied."""
    names = {}
    nets = {}
    text = read_text(path)
    name_map = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|D_NET)", text, re.M | re.S)
    if name_map:
        for index, name in re.findall(r"^(\*\d+) (\S+)", name_map.group(1), re.M):
            names[index] = name
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)\s*$(.*?)^\*END", text, re.M | re.S):
        net = names.get(match.group(1), match.group(1))
        section = re.sub(r"\*\d+", lambda m: names.get(m.group(0), m.group(0)), match.group(3))
        nets[net] = (float(match.group(2)), hash(section))
    if not nets:
        fail(f"no *D_NET in {path}")
    return nets


def compare_spef(rows, corner, old_path, new_path):
    old, new = read_spef(old_path), read_spef(new_path)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    common = set(old) & set(new)
    changed = sorted(name for name in common if old[name] != new[name])
    largest = sorted(changed, key=lambda name: -abs(new[name][0] - old[name][0]))[:3]
    detail = ", ".join(f"{name} {old[name][0]:.4g} to {new[name][0]:.4g}" for name in largest)
    rows.append((f"SPEF {corner} nets", f"{len(old)}", f"{len(new)}",
                 "same" if not added and not removed and not changed else
                 f"changed ({len(added)} added {added[:3]}, {len(removed)} removed {removed[:3]}, "
                 f"{len(changed)} with other parasitics: {detail})"))


def band_intrusions(shapes, bands):
    return sum(1 for layer, box in shapes if layer == LAYER and any(
        box[0] < band[2] and box[2] > band[0] and box[1] < band[3] and box[3] > band[1] for band in bands))


def rst_text(text):
    return re.sub(r"([\\*`|]|_(?=\W|$))", r"\\\1", text)


def write_rst(path, rows, args):
    lines = [f".. generated by scripts/compare_views.py from {args.old} and {args.new}", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - item", f"     - {rst_text(args.old_label)}", f"     - {rst_text(args.new_label)}",
             "     - result"]
    for row in rows:
        lines.append(f"   * - {rst_text(row[0])}")
        lines += [f"     - {rst_text(cell)}" for cell in row[1:]]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-label", default="1.0")
    parser.add_argument("--new-label", default="1.1")
    parser.add_argument("--old-clock")
    parser.add_argument("--new-clock")
    parser.add_argument("--old-signoff")
    parser.add_argument("--new-signoff")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--old-def", dest="old_def_file")
    parser.add_argument("--rst")
    parser.add_argument("--pin-capacitance-bound", metavar="FF,PERCENT",
                        help="fail where a port's pin capacitance in a Liberty model moved by more than the larger of "
                             "FF femtofarads and PERCENT percent of the old value")
    args = parser.parse_args()
    if bool(args.old_clock) != bool(args.new_clock) or bool(args.old_signoff) != bool(args.new_signoff):
        parser.error("--old-clock and --new-clock, and --old-signoff and --new-signoff, are given in pairs")

    def view(folder, suffix):
        return os.path.join(folder, f"{BLOCK}{suffix}")

    rows = []
    not_compared = []
    faults = []

    # outline
    old_size, old_pins, old_obstructions = read_lef(view(args.old, ".lef"))
    new_size, new_pins, new_obstructions = read_lef(view(args.new, ".lef"))
    rows.append(("outline, LEF SIZE (um)", "{} x {}".format(*map(number_text, old_size)),
                 "{} x {}".format(*map(number_text, new_size)), "same" if old_size == new_size else "changed"))
    bands = None
    if args.def_file:
        die, bands = read_def(args.def_file)
        same = all(abs(die[index] - old_size[index]) < 0.0005 for index in range(2))
        rows.append(("outline, new DEF DIEAREA against old LEF SIZE (um)",
                     "{} x {}".format(*map(number_text, old_size)), "{} x {}".format(*map(number_text, die)),
                     "same" if same else "changed"))
    else:
        not_compared.append("outline, DEF DIEAREA (no --def)")

    # pin order
    old_order = read_text(view(args.old, "_pins.txt")).splitlines()
    new_order = read_text(view(args.new, "_pins.txt")).splitlines()
    differing = [index for index in range(max(len(old_order), len(new_order)))
                 if index >= len(old_order) or index >= len(new_order) or old_order[index] != new_order[index]]
    if not differing:
        rows.append(("pin order file", f"{len(old_order)} lines", f"{len(new_order)} lines", "same"))
    else:
        for index in differing[:3]:
            old_line = " ".join(old_order[index].split()) if index < len(old_order) else "(none)"
            new_line = " ".join(new_order[index].split()) if index < len(new_order) else "(none)"
            rows.append((f"pin order file, line {index + 1}", old_line, new_line,
                         f"changed ({len(differing)} lines differ)"))

    # signal pins of the LEF
    old_signals = {name: pin for name, pin in old_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    new_signals = {name: pin for name, pin in new_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    added = sorted(set(new_signals) - set(old_signals))
    removed = sorted(set(old_signals) - set(new_signals))
    status = "same" if not added and not removed else \
        f"changed ({len(added)} added {added[:3]}, {len(removed)} removed {removed[:3]})"
    rows.append(("LEF signal pin names", f"{len(old_signals)} pins", f"{len(new_signals)} pins", status))
    common = sorted(set(old_signals) & set(new_signals))
    turned = [name for name in common if old_signals[name]["direction"] != new_signals[name]["direction"]]
    rows.append(("LEF signal pin directions", f"{len(common)} pins in both", f"{len(turned)} differ",
                 "same" if not turned else f"changed ({', '.join(turned[:3])})"))
    moved = [name for name in common
             if sorted(old_signals[name]["shapes"]) != sorted(new_signals[name]["shapes"])]
    rows.append(("LEF signal pin layers and rectangles", f"{len(common)} pins in both", f"{len(moved)} differ",
                 "same" if not moved else f"changed ({', '.join(moved[:3])})"))

    # M7 bands
    old_shapes = [shape for pin in old_pins.values() for shape in pin["shapes"]] + old_obstructions
    new_shapes = [shape for pin in new_pins.values() for shape in pin["shapes"]] + new_obstructions
    if bands:
        ranges = ", ".join(f"{number_text(band[0])} to {number_text(band[2])}" for band in bands)
        if args.old_def_file:
            old_die, old_bands = read_def(args.old_def_file)
            old_ranges = ", ".join(f"{number_text(band[0])} to {number_text(band[2])}" for band in old_bands)
            rows.append((f"{LAYER} bands in the DEFs, x (um)", f"{len(old_bands)}: {old_ranges}",
                         f"{len(bands)}: {ranges}", "same" if old_bands == bands else "changed"))
        else:
            rows.append((f"{LAYER} bands in the new DEF, x (um)", "no old DEF", f"{len(bands)}: {ranges}",
                         "new only"))
            not_compared.append(f"{LAYER} bands of the old DEF (no --old-def)")
        old_count = band_intrusions(old_shapes, bands)
        new_count = band_intrusions(new_shapes, bands)
        rows.append((f"{LAYER} pin and obstruction rectangles inside a band (must be 0)", str(old_count),
                     str(new_count), "same" if old_count == new_count else "changed"))
        for label, count in ((args.old_label, old_count), (args.new_label, new_count)):
            if count:
                faults.append(f"{count} {LAYER} rectangles of the {label} LEF inside the bands of {args.def_file}")
    else:
        not_compared.append(f"{LAYER} bands (no --def)")
    old_blocked = sorted(box for layer, box in old_obstructions if layer == LAYER)
    new_blocked = sorted(box for layer, box in new_obstructions if layer == LAYER)
    rows.append((f"{LAYER} obstruction rectangles", f"{len(old_blocked)} rectangles", f"{len(new_blocked)} rectangles",
                 "same" if old_blocked == new_blocked else
                 f"changed ({len(set(old_blocked) ^ set(new_blocked))} in one only)"))

    changed_layers = sorted({layer for layer, box in set(old_obstructions) ^ set(new_obstructions)})
    rows.append(("LEF obstruction rectangles, all layers", f"{len(old_obstructions)} rectangles",
                 f"{len(new_obstructions)} rectangles",
                 "same" if sorted(old_obstructions) == sorted(new_obstructions) else
                 f"changed ({len(set(old_obstructions) ^ set(new_obstructions))} in one only, on "
                 f"{' '.join(changed_layers)})"))

    # supply pins
    def supplies(pins):
        return {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    def supply_text(pins):
        return ", ".join(f"{name} {pin['use']} {'/'.join(sorted({layer for layer, _ in pin['shapes']}))} "
                         f"{len(pin['shapes'])} rects" for name, pin in sorted(pins.items()))

    old_supplies, new_supplies = supplies(old_pins), supplies(new_pins)
    old_text, new_text = supply_text(old_supplies), supply_text(new_supplies)
    if not old_supplies or not new_supplies:
        fail("no POWER or GROUND pin in a LEF")
    rows.append(("LEF supply pins", old_text, new_text, "same" if old_text == new_text else "changed"))
    same = set(old_supplies) == set(new_supplies) and all(
        sorted(old_supplies[name]["shapes"]) == sorted(new_supplies[name]["shapes"]) for name in old_supplies)
    rows.append(("LEF supply pin rectangles", f"{sum(len(pin['shapes']) for pin in old_supplies.values())} rects",
                 f"{sum(len(pin['shapes']) for pin in new_supplies.values())} rects", "same" if same else "changed"))

    # liberty
    old_libs = {name for name in CORNER_MODES if os.path.exists(view(args.old, f"_{name}.lib"))}
    new_libs = {name for name in CORNER_MODES if os.path.exists(view(args.new, f"_{name}.lib"))}
    if not old_libs & new_libs:
        fail(f"no Liberty model in both {args.old} and {args.new}")
    rows.append(("Liberty models", " ".join(sorted(old_libs)), " ".join(sorted(new_libs)),
                 "same" if old_libs == new_libs else "changed"))
    bound = None
    if args.pin_capacitance_bound:
        try:
            absolute, percent = (float(part) for part in args.pin_capacitance_bound.split(","))
        except ValueError:
            fail(f"--pin-capacitance-bound takes FF,PERCENT, not {args.pin_capacitance_bound}")
        bound = (absolute, percent / 100.0)
    for name in CORNER_MODES:
        if name in old_libs and name in new_libs:
            beyond = compare_liberty(rows, name, view(args.old, f"_{name}.lib"), view(args.new, f"_{name}.lib"), bound)
            if beyond:
                faults.append(f"{len(beyond)} pin capacitances beyond the bound in {name} (first: {beyond[0]})")
    if bound and old_libs != new_libs:
        faults.append("the Liberty models differ, so not every view's pin capacitance was compared")

    # constraints of the views
    for mode in MODES:
        compare_sdc(rows, mode, read_sdc(view(args.old, f"_{mode}.sdc")), read_sdc(view(args.new, f"_{mode}.sdc")))

    # netlist and parasitics
    compare_netlists(rows, view(args.old, ".v"), view(args.new, ".v"))
    for corner in ("ss", "tt", "ff"):
        compare_spef(rows, corner, view(args.old, f"_{corner}.spef"), view(args.new, f"_{corner}.spef"))

    # scan chains
    old_chains = read_scan_chains(view(args.old, "_scan_chains.txt"))
    new_chains = read_scan_chains(view(args.new, "_scan_chains.txt"))
    rows.append(("scan chains", str(len(old_chains)), str(len(new_chains)),
                 "same" if sorted(old_chains) == sorted(new_chains) else "changed"))
    common = sorted(set(old_chains) & set(new_chains))
    resized = [f"chain {index} {old_chains[index]['length']} to {new_chains[index]['length']}" for index in common
               if old_chains[index]["length"] != new_chains[index]["length"]]
    rows.append(("scan chain lengths", chain_summary(old_chains), chain_summary(new_chains),
                 "same" if not resized else f"changed ({', '.join(resized[:4])})"))
    rewired = [str(index) for index in common if old_chains[index]["ports"] != new_chains[index]["ports"]]
    reordered = [str(index) for index in common if old_chains[index]["flops"] != new_chains[index]["flops"]]
    chain_counts = (f"{len(old_chains)} chains", f"{len(new_chains)} chains")
    rows.append(("scan chain ports", *chain_counts, "same" if not rewired else f"changed (chains {' '.join(rewired)})"))
    rows.append(("scan chain flop order", *chain_counts,
                 "same" if not reordered else f"changed (chains {' '.join(reordered)})"))

    # clock tree
    if args.old_clock and args.new_clock:
        for corner, report in (("SS", "slow"), ("FF", "fast")):
            old_clock = read_clock(os.path.join(args.old_clock, f"clock_final_{report}.rpt"))
            new_clock = read_clock(os.path.join(args.new_clock, f"clock_final_{report}.rpt"))
            for label in old_clock:
                compare_numbers(rows, f"clock {corner} {label}", old_clock[label], new_clock[label], " ps")
    else:
        not_compared.append("clock insertion delay and skew (no --old-clock and --new-clock)")

    # power and IR drop
    if args.old_signoff and args.new_signoff:
        old_figures = read_figures(args.old_signoff)
        new_figures = read_figures(args.new_signoff)
        for name in FIGURES:
            compare_numbers(rows, name, old_figures[name], new_figures[name])
    else:
        not_compared.append("power and IR drop (no --old-signoff and --new-signoff)")

    for item in not_compared:
        rows.append((item, "", "", "not compared"))
    print(f"item | {args.old_label} | {args.new_label} | result")
    for row in rows:
        print(" | ".join(row))
    if args.rst:
        write_rst(args.rst, rows, args)

    changed = sum(1 for row in rows if row[3].startswith("changed"))
    print(f"compare views: {len(rows)} rows, {changed} changed, {len(not_compared)} not compared")
    for item in not_compared:
        print(f"  not compared: {item}")
    if faults:
        print(f"compare views: FAIL ({'; '.join(faults)})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
