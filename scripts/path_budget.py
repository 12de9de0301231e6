#!/usr/bin/env python3
"""Split the worst setup path of each group in a path budget report (scripts/path_budget.tcl) into its parts:
launch and capture clock, clock to output, logic, wire, setup, uncertainty and port delays, with the share of
the on-chip variation derates that the delays hold and the delay of the hold-repair cells, which logic
includes. Writes a reStructuredText table. Fails on an unparsed line,
a group without a path, or parts that don't add up to the reported slack."""
import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v]\s+)?(.*)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data (arrival|required) time)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
LATE, EARLY, MACRO_LATE = 1.05, 0.95, 1.10
COLUMNS = ["slack", "launch clock", "capture clock", "clock to output", "logic", "wire", "setup", "uncertainty",
           "port delay", "derates held", "hold cells"]
# cells that hold repair adds, by the names that the flow's repair gives them; their delay is part of logic
HOLD_CELL = re.compile(r"^(ram_data_)?hold\d+$")


def instance(description):
    name = description.split(" (")[0]
    return name.rsplit("/", 1)[0] if "/" in name else name


def split_path(name, lines, period):
    start = next((line.split()[1] for line in lines if line.startswith("Startpoint:")), None)
    if start is None:
        raise ValueError(f"group {name}: no startpoint")
    rows = []
    for line in lines:
        match = LINE.match(line)
        total = TOTAL.match(line)
        if total:
            rows.append((0.0, float(total.group(1)), total.group(2)))
        elif match:
            rows.append((float(match.group(1)), float(match.group(2)), match.group(4).strip()))
    slack = next((float(m.group(1)) for m in map(SLACK.match, lines) if m), None)
    arrival_index = next(i for i, row in enumerate(rows) if row[2] == "data arrival time")
    required_index = next(i for i, row in enumerate(rows) if row[2] == "data required time")
    if slack is None:
        raise ValueError(f"group {name}: no slack line")
    parts = dict.fromkeys(COLUMNS[1:], 0.0)
    launch = rows[:arrival_index]
    capture = rows[arrival_index + 1:required_index]

    # launch clock up to the startpoint's clock pin, or up to the input delay
    position = 0
    clock_derate = 0.0
    previous = None
    while position < len(launch):
        delay, time, description = launch[position]
        if description == "input external delay":
            parts["launch clock"] = time - delay
            parts["port delay"] += delay
            position += 1
            break
        if description.startswith("clock ") or description.endswith("(in)") and instance(description) == "clk":
            position += 1
            continue
        clock_derate += delay * (1 - 1 / LATE)
        if instance(description) == start:
            parts["launch clock"] = time
            position += 1
            break
        position += 1
    else:
        raise ValueError(f"group {name}: launch clock not found")

    data_derate = 0.0
    previous = start
    for delay, time, description in launch[position:]:
        owner = instance(description)
        factor = MACRO_LATE if "(fake" in description else LATE
        if owner == start and previous == start and not description.endswith("(in)"):
            parts["clock to output"] += delay
        elif owner == previous and not description.endswith(("(in)", "(out)")):
            parts["logic"] += delay
            if HOLD_CELL.match(owner):
                parts["hold cells"] += delay
        else:
            parts["wire"] += delay
        data_derate += delay * (1 - 1 / factor)
        previous = owner

    capture_clock = None
    capture_derate = 0.0
    for delay, time, description in capture:
        if description == "clock uncertainty":
            parts["uncertainty"] -= delay
        elif description == "clock reconvergence pessimism":
            crpr = delay
        elif description == "library setup time":
            parts["setup"] -= delay
        elif description == "output external delay":
            parts["port delay"] -= delay
        elif description.startswith("clock ") or description == "clk (in)" and False:
            continue
        else:
            capture_clock = time - period
            capture_derate += delay * (1 / EARLY - 1)
    if capture_clock is None:
        raise ValueError(f"group {name}: capture clock not found")
    crpr = next((row[0] for row in capture if row[2] == "clock reconvergence pessimism"), 0.0)
    parts["capture clock"] = capture_clock + crpr
    parts["derates held"] = clock_derate + data_derate + capture_derate - crpr
    total = (period + parts["capture clock"] - parts["uncertainty"] - parts["setup"] - parts["launch clock"]
             - parts["clock to output"] - parts["logic"] - parts["wire"] - parts["port delay"])
    if abs(total - slack) > 0.2:
        raise ValueError(f"group {name}: parts give {total:.2f} ps, the report {slack:.2f} ps")
    return start, slack, parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--title", default="Worst setup path of each group")
    args = parser.parse_args()
    if not args.report.is_file():
        sys.exit(f"path budget: FAIL (no report {args.report})")
    text = args.report.read_text().splitlines()
    header = re.search(r"period (\d+(\.\d+)?)", text[0])
    if not header:
        sys.exit("path budget: FAIL (no period in the first line)")
    period = float(header.group(1))
    groups = []
    for line in text[1:]:
        if line.startswith("group "):
            groups.append((line[6:], []))
        elif groups:
            groups[-1][1].append(line)
    if not groups:
        sys.exit("path budget: FAIL (no group)")
    table = []
    for name, lines in groups:
        try:
            start, slack, parts = split_path(name, lines, period)
        except (ValueError, StopIteration) as error:
            sys.exit(f"path budget: FAIL ({error or name})")
        table.append([name, f"{slack:.1f}"] + [f"{parts[column]:.1f}" for column in COLUMNS[1:]])
    widths = [max(len(row[i]) for row in table + [["group"] + COLUMNS]) for i in range(len(COLUMNS) + 1)]
    rule = "  ".join("=" * width for width in widths)
    print(f"{args.title}, ps, period {period:g} ps ({text[0]})")
    print()
    print(rule)
    print("  ".join(heading.ljust(width) for heading, width in zip(["group"] + COLUMNS, widths)))
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width) for i, (cell, width) in enumerate(zip(row, widths))))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
