#!/usr/bin/env python3
"""List the worst paths of the routed design by group, from the sign-off command's timing results: setup at SS
in func mode, and hold at FF in func and shift mode. Each row gives the slack, the startpoint, the endpoint and
the unit that holds the endpoint. Fails on a missing result file, an unparsed slack line or an empty group."""
import argparse
import pathlib
import re
import sys

MACRO_PIN = r"u_bin_ram\.u_macro/|u_gain_ram\.u_ram/"
RAM_GATE = r"u_(bin|gain)_ram\.u_(read|write|ram)_gate\.u_icg/"
GROUPS = [
    ("accumulate loop", lambda start, end: re.search(r"u_window\.(u_bin_ram|written_word|update_)", start)
     and re.search(r"u_window\.(u_bin_ram\.u_macro/wdata|written_word)", end)),
    ("left-value broadcast", lambda start, end: "left_broadcast" in start),
    ("enable and stall copies", lambda start, end: re.search(r"enable_copy|u_record_output\.stall\[", start)),
    ("stream ports", lambda start, end: re.match(r"s_axis_t(valid|data|user|last)", start) or end == "s_axis_tready"),
    ("record ports", lambda start, end: start == "m_axis_tready" or re.match(r"m_axis_t(valid|data|last)", end)),
    ("RAM clock gate enables", lambda start, end: re.search(RAM_GATE, end)),
    ("RAM paths", lambda start, end: re.search(MACRO_PIN, start) or re.search(MACRO_PIN, end)),
    ("scan ports", lambda start, end: re.match(r"scan_(in|en)", start) or end.startswith("scan_out")),
    ("all", lambda start, end: True),
]
VIEWS = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "FF", "min")]


def unit(pin):
    if "/" not in pin and "." not in pin:
        return "port"
    cell = pin.rsplit("/", 1)[0]
    return cell.rsplit(".", 1)[0] if "." in cell else cell


def read_slacks(path, side):
    if not path.is_file():
        sys.exit(f"closure paths: FAIL (no timing result {path})")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            sys.exit(f"closure paths: FAIL (unparsed line {number} of {path})")
        rows.append((float(fields[4]) * 1000.0, fields[6], fields[5]))
    if not rows:
        sys.exit(f"closure paths: FAIL (no {side} slack in {path})")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    faults = []
    for mode, corner, side in VIEWS:
        check = "setup" if side == "max" else "hold"
        rows = read_slacks(args.signoff_out / "timing" / mode / corner / "sta.tsv", side)
        print(f"{check} at {corner}, {mode} mode ({len(rows)} endpoints)")
        print(f"  {'group':<24} {'slack ps':>8}  {'unit of the endpoint':<44} startpoint -> endpoint")
        for name, member in GROUPS:
            members = [row for row in rows if member(row[1], row[2])]
            if not members:
                faults.append(f"no {check} path in group {name} ({mode}, {corner})")
                continue
            for slack, start, end in members[:args.count]:
                print(f"  {name:<24} {slack:8.1f}  {unit(end):<44} {start} -> {end}")
            if members[0][0] < 0:
                faults.append(f"{name} misses {check} by {-members[0][0]:.1f} ps ({mode}, {corner})")
    if faults:
        print(f"closure paths: FAIL ({'; '.join(faults)})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
