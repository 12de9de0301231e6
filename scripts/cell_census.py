#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import Counter, defaultdict

COLUMNS = ["name", "master", "vt", "area", "class", "stage", "endpoint", "mode", "corner", "sink", "launch",
           "capture", "leaf", "skew", "derate", "hold_slack", "delay", "delay_cells", "clock_net", "setup_slack",
           "implement_slack", "implement_start", "loop", "loop_from"]

CLASSES = {
    "synth_logic": "Synthesized logic",
    "flop": "Flops",
    "clock_gate": "Clock gates",
    "clock_tree": "Clock tree buffers and inverters",
    "port_buffer": "Port buffers",
    "drv_repair": "Design-rule repair buffers and tie cells",
    "setup_repair": "Setup repair (buffers, clones, remapped logic)",
    "hold_delay": "Delay cells of hold repair",
}
REQUIRED_CLASSES = ["synth_logic", "flop", "clock_gate", "clock_tree", "port_buffer", "hold_delay"]

ENDPOINTS = {
    "scan_shift": "Scan shift (SI of a scan flop)",
    "ram_write_data": "Bin RAM write data (wdata_in)",
    "ram_other": "Other RAM pins (address, enables)",
    "port": "Port paths",
    "other": "Other register pins",
}

STAGES = {
    "floorplan": "floorplan",
    "global_place": "global placement",
    "placed": "detailed placement",
    "cts": "clock tree",
    "global_route": "global route",
    "routed": "detailed route",
    "final": "ECO",
}

CORNERS = {"fast": "FF", "slow": "SS"}
WINDOWS = 8
LOOP_SOURCES = {"read", "forward", "both"}
VTS = {"L", "R", "SL"}
SLACK_BINS = [(None, 10.0, "below 10 ps"), (10.0, 25.0, "10 to 25 ps"), (25.0, 50.0, "25 to 50 ps"),
              (50.0, 100.0, "50 to 100 ps"), (100.0, None, "100 ps and above")]


class CensusError(Exception):
    pass


def number(row, column, line_number):
    try:
        return float(row[column])
    except ValueError:
        raise CensusError(f"line {line_number}: {column} of {row['name']} is not a number ({row[column]!r})")


def read_census(path):
    rows = []
    names = set()
    header = None
    layout = "an unnamed layout"
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# cell census of "):
                layout = line[len("# cell census of "):].split(",")[0]
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise CensusError(f"line {line_number}: the header is not the census's columns")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise CensusError(f"line {line_number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            name = row["name"]
            if not name or name in names:
                raise CensusError(f"line {line_number}: empty or repeated name {name!r}")
            names.add(name)
            row["area"] = number(row, "area", line_number)
            if row["area"] <= 0:
                raise CensusError(f"line {line_number}: {name} has no area")
            if row["vt"] not in VTS:
                raise CensusError(f"line {line_number}: {name} has Vt flavour {row['vt']!r}")
            if row["class"] not in CLASSES:
                raise CensusError(f"line {line_number}: {name} has class {row['class']!r}")
            if row["stage"] not in STAGES:
                raise CensusError(f"line {line_number}: {name} has stage {row['stage']!r}")
            if row["class"] == "hold_delay":
                if row["endpoint"] not in ENDPOINTS:
                    raise CensusError(f"line {line_number}: delay cell {name} has endpoint {row['endpoint']!r}")
                modes = row["mode"].split(",")
                if not modes or not set(modes) <= {"func", "shift"}:
                    raise CensusError(f"line {line_number}: delay cell {name} has mode {row['mode']!r}")
                if row["corner"] not in CORNERS:
                    raise CensusError(f"line {line_number}: delay cell {name} has corner {row['corner']!r}")
                for column in ("hold_slack", "delay"):
                    row[column] = number(row, column, line_number)
                if row["endpoint"] == "scan_shift":
                    if row["leaf"] not in ("same", "different"):
                        raise CensusError(f"line {line_number}: delay cell {name} has leaf {row['leaf']!r}")
                    for column in ("skew", "derate"):
                        row[column] = number(row, column, line_number)
            if row["loop"] != "-" or row["loop_from"] != "-":
                if row["class"] != "hold_delay" or not row["loop"].isdigit() or row["loop_from"] not in LOOP_SOURCES:
                    raise CensusError(f"line {line_number}: {name} of class {row['class']} has loop {row['loop']!r} "
                                      f"from {row['loop_from']!r}")
                row["loop"] = int(row["loop"])
            if row["class"] == "flop" and row["leaf"] != "-":
                if row["leaf"] not in ("same", "different") or not row["delay_cells"].isdigit():
                    raise CensusError(f"line {line_number}: flop {name} has a malformed scan link")
                row["delay_cells"] = int(row["delay_cells"])
                for column in ("skew", "derate", "hold_slack"):
                    row[column] = number(row, column, line_number)
            if row["vt"] == "SL":
                if row["setup_slack"] != "-":
                    row["setup_slack"] = number(row, "setup_slack", line_number)
                if row["implement_slack"] != "-":
                    row["implement_slack"] = number(row, "implement_slack", line_number)
            rows.append(row)
    if header is None:
        raise CensusError("no header line")
    return rows, layout


def grouped(count):
    return f"{count:,}"


def area_text(area):
    return f"{area:,.2f}"


def median_text(values):
    return f"{statistics.median(values):.1f}" if values else "none"


def list_table(title, widths, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def stage_text(rows):
    counts = Counter(row["stage"] for row in rows)
    return ", ".join(f"{STAGES[stage]} {grouped(counts[stage])}" for stage in STAGES if counts[stage])


def from_read(rows):
    return [row for row in rows if row["loop_from"] in ("read", "both")]


def loop_windows(rows):
    windows = defaultdict(list)
    for row in rows:
        if row["loop"] != "-":
            windows[row["loop"]].append(row)
    return {window: windows[window] for window in range(max(WINDOWS, max(windows, default=0) + 1))}


def census_rst(rows, source, cells_figure, area_figure):
    total_area = sum(row["area"] for row in rows)
    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    slvt = [row for row in rows if row["vt"] == "SL"]

    lines = [f".. generated by scripts/cell_census.py from {source}", "", "Cell census", "===========", ""]
    lines.append(
        f"The routed layout holds {grouped(len(rows))} cells in {area_text(total_area)} um2, which match the "
        f"sign-off figures placed_cells ({grouped(cells_figure)}) and cell_area_um2 ({area_figure:.2f}). Fill, tap "
        f"and edge cells and the SRAM macros are not counted. SLVT cells are {grouped(len(slvt))} "
        f"({100.0 * len(slvt) / len(rows):.1f}% of the cells).")
    lines.append("")

    body = []
    for key, title in CLASSES.items():
        members = by_class[key]
        area = sum(row["area"] for row in members)
        body.append([title, grouped(len(members)), area_text(area), f"{100.0 * area / total_area:.1f}",
                     grouped(sum(1 for row in members if row["vt"] == "SL")), stage_text(members) or "none"])
    body.append(["Total", grouped(len(rows)), area_text(total_area), "100.0", grouped(len(slvt)), ""])
    lines += list_table("Cells and area by class", [30, 10, 12, 10, 10, 40],
                        ["Class", "Cells", "Area (um2)", "Area (%)", "SLVT cells", "Added at (stage: cells)"], body)

    delays = by_class["hold_delay"]
    lines.append(
        "Hold is repaired with the scan enable free, so that one pass covers the func and shift modes. Each delay "
        "cell is followed through further delay cells to the pins it drives. A chain that starts at an input port "
        "or ends at an output port is a port path. A chain that ends in logic takes the end of the worst hold "
        "path through it. The corner is the one at which the cell's worst hold slack is lower.")
    lines.append("")
    body = []
    for key, title in ENDPOINTS.items():
        members = [row for row in delays if row["endpoint"] == key]
        modes = sorted({mode for row in members for mode in row["mode"].split(",")})
        corners = sorted({CORNERS[row["corner"]] for row in members})
        body.append([title, grouped(len(members)), area_text(sum(row["area"] for row in members)),
                     ", ".join(modes) or "none", ", ".join(corners) or "none", stage_text(members) or "none"])
    body.append(["Total", grouped(len(delays)), area_text(sum(row["area"] for row in delays)), "", "",
                 stage_text(delays)])
    loop = [row for row in delays if row["loop"] != "-"]
    body.append(["Accumulate loop paths (part of the total)", grouped(len(loop)),
                  area_text(sum(row["area"] for row in loop)),
                  ", ".join(sorted({mode for row in loop for mode in row["mode"].split(",")})) or "none",
                  ", ".join(sorted({CORNERS[row["corner"]] for row in loop})) or "none", stage_text(loop) or "none"])
    lines += list_table("Delay cells of hold repair by endpoint", [30, 10, 12, 12, 8, 40],
                        ["Endpoint", "Cells", "Area (um2)", "Mode", "Corner", "Inserted at (stage: cells)"], body)
    lines.append(
        "A delay cell stands on an accumulate loop path when it lies in the fan-out of a window's RAM read data "
        "(rdata_out) or forward register outputs (written_word) and in the fan-in of the same window's forward "
        "register D pins or RAM write data (wdata_in), through combinational cells alone. These cells are "
        "counted under their endpoint above as well, so the loop line is a part of the total, not added to it. "
        "Cells that only the forward register's outputs reach are the delays that the flow puts on the outputs "
        "of the registers ahead of the RAM write data.")
    lines.append("")
    windows = loop_windows(rows)
    lines += list_table("Delay cells on accumulate loop paths by window", [20, 10, 14, 12, 40],
                        ["Window", "Cells", "Reached from the read data", "Area (um2)", "Inserted at (stage: cells)"],
                        [[str(window), grouped(len(members)), grouped(len(from_read(members))),
                          area_text(sum(row["area"] for row in members)), stage_text(members) or "none"]
                         for window, members in windows.items()])

    lines.append(
        "The setup slack of an SLVT cell is the worst slack of the paths through it at SS in func mode. Cells with "
        "no such path carry only paths that the scan enable starts, which func mode holds low.")
    lines.append("")
    body = []
    for low, high, title in SLACK_BINS:
        members = [row for row in slvt if row["setup_slack"] != "-"
                   and (low is None or row["setup_slack"] >= low) and (high is None or row["setup_slack"] < high)]
        body.append([title, grouped(len(members)), area_text(sum(row["area"] for row in members))])
    unpathed = [row for row in slvt if row["setup_slack"] == "-"]
    starts = Counter(row["implement_start"].split("[")[0] for row in unpathed if row["implement_start"] != "-")
    start_text = ", ".join(f"{start} {grouped(count)}" for start, count in starts.most_common())
    body.append([f"no func-mode path (starts: {start_text or 'none'})", grouped(len(unpathed)),
                 area_text(sum(row["area"] for row in unpathed))])
    body.append(["Total", grouped(len(slvt)), area_text(sum(row["area"] for row in slvt))])
    lines += list_table("SLVT cells by setup slack at SS in func mode", [50, 12, 12],
                        ["Setup slack", "Cells", "Area (um2)"], body)
    if unpathed:
        implement = [row["implement_slack"] for row in unpathed if row["implement_slack"] != "-"]
        lines.append(
            f"In the flow's own timing, with the scan enable free at the func clock, the {grouped(len(unpathed))} "
            f"cells without a func-mode path have a worst slack of {min(implement):.1f} ps and a median of "
            f"{statistics.median(implement):.1f} ps." if implement else
            f"The {grouped(len(unpathed))} cells without a func-mode path have no timed path in the flow's mode "
            "either.")
        lines.append("")

    links = [row for row in by_class["flop"] if row["leaf"] in ("same", "different")]
    shift_delays = [row for row in delays if row["endpoint"] == "scan_shift"]
    lines.append(
        "A scan link joins a flop's output to the SI pin of the next flop in its chain. Its flops share a leaf "
        "when one net drives both CLK pins. The arrival difference is the capture flop's clock arrival less the "
        "launch flop's, both late, at FF. The unshared derate is what the hold check at FF adds on top of it: "
        "the early and late derates on the launch clock path less the credit for the part both clock paths share.")
    lines.append("")
    body = []
    for leaf in ("same", "different"):
        members = [row for row in links if row["leaf"] == leaf]
        padded = [row for row in members if row["delay_cells"] > 0]
        cells = [row for row in shift_delays if row["leaf"] == leaf]
        body.append([leaf, grouped(len(members)), grouped(len(padded)),
                     f"{100.0 * len(padded) / len(members):.1f}" if members else "none",
                     grouped(len(cells)), area_text(sum(row["area"] for row in cells)),
                     median_text([row["skew"] for row in padded]), median_text([row["derate"] for row in padded]),
                     median_text([row["hold_slack"] - row["delay"] for row in cells])])
    lines += list_table("Scan links and their delay cells by clock leaf", [10, 10, 10, 10, 10, 10, 12, 12, 14],
                        ["Leaf", "Links", "Links with delay cells", "Share (%)", "Scan shift delay cells",
                         "Area (um2)", "Median arrival difference (ps)", "Median unshared derate (ps)",
                         "Median hold slack without the delay cells (ps)"], body)
    leaves = {row["clock_net"] for row in by_class["flop"] if row["clock_net"] != "-"}
    lines.append(
        f"The arrival difference and unshared derate are medians over the links with delay cells. The hold slack "
        f"without the delay cells is the slack of the scan check less the delay of the delay cells on it, an "
        f"estimate that leaves the wire unchanged. A link's delay cells are counted under another endpoint when "
        f"they also serve a RAM pin or a port. {grouped(len(leaves))} clock nets drive the flops.")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="cell census of a routed layout, as RST tables")
    parser.add_argument("tsv", help="table written by scripts/cell_census.tcl")
    parser.add_argument("--cells", required=True, help="sign-off figure placed_cells")
    parser.add_argument("--area", required=True, help="sign-off figure cell_area_um2")
    parser.add_argument("--tolerance", type=float, default=0.01, help="area tolerance in um2")
    parser.add_argument("--rst", help="RST output (default: standard output)")
    parser.add_argument("--loop-max", type=int, help="most delay cells allowed on accumulate loop paths")
    arguments = parser.parse_args()

    try:
        arguments.cells = int(arguments.cells)
        arguments.area = float(arguments.area)
    except ValueError:
        print(f"cell-census: FAIL (no sign-off figures: --cells {arguments.cells!r} --area {arguments.area!r})")
        return 1

    failures = []
    try:
        rows, layout = read_census(arguments.tsv)
    except (OSError, CensusError) as error:
        print(f"cell-census: FAIL ({arguments.tsv}: {error})")
        return 1

    total_area = sum(row["area"] for row in rows)
    if len(rows) != arguments.cells:
        failures.append(f"{len(rows)} cells against the sign-off figure of {arguments.cells}")
    if abs(total_area - arguments.area) > arguments.tolerance:
        failures.append(f"{total_area:.3f} um2 against the sign-off figure of {arguments.area:.3f} um2")
    classes = Counter(row["class"] for row in rows)
    for key in REQUIRED_CLASSES:
        if classes[key] == 0:
            failures.append(f"no cell of class {key}")
    if not any(row["class"] == "flop" and row["leaf"] != "-" for row in rows):
        failures.append("no scan link between flops")
    if failures:
        for failure in failures:
            print(f"cell-census: FAIL ({failure})")
        return 1

    # the loop's delay cells are printed even when there are none, since a target holds them to zero
    windows = loop_windows(rows)
    print(f"cell census: accumulate loop delay cells {sum(len(members) for members in windows.values())}, "
          f"{sum(len(from_read(members)) for members in windows.values())} of them reached from the RAM read data "
          f"(by window, all and from the read data: "
          f"{', '.join(f'{window} {len(members)}/{len(from_read(members))}' for window, members in windows.items())})")

    text = census_rst(rows, f"{arguments.tsv}, the census of {layout}", arguments.cells, arguments.area)
    loop_count = sum(len(members) for members in windows.values())
    if arguments.rst:
        with open(arguments.rst, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    if arguments.loop_max is not None and loop_count > arguments.loop_max:
        print(f"cell-census: FAIL ({loop_count} delay cells on accumulate loop paths, at most {arguments.loop_max})")
        return 1
    if arguments.rst:
        print(f"cell-census: PASS ({len(rows)} cells and {total_area:.2f} um2 as signed off; tables in {arguments.rst})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
