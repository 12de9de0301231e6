#!/usr/bin/env python3
"""Compare the flow's hold slack by endpoint (scripts/hold_report.tcl, one table a mode) with the sign-off
command's for the same layout. At SS and at FF the worst hold endpoints by sign-off's slack, each at the mode
where sign-off reads it worse, are matched with the flow's slack for the same endpoint, mode and corner. Fails
on an endpoint missing from either side, a mode or corner missing from the flow's tables, a line that does not
parse, or a difference over the tolerance."""

import argparse
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_flow(paths):
    slacks = {}
    for path in paths:
        with open(path) as file:
            header = file.readline().rstrip("\n")
            if header != "endpoint\tmode\tcorner\tslack_ps":
                raise Unreadable(f"{path}:1: not a hold table header: {header!r}")
            for number, line in enumerate(file, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    endpoint, mode, corner, slack = fields
                    slack = float(slack)
                    if not math.isfinite(slack):
                        raise ValueError
                except ValueError:
                    raise Unreadable(f"{path}:{number}: {line.strip()!r}") from None
                if mode not in MODES or corner not in CORNERS.values():
                    raise Unreadable(f"{path}:{number}: mode {mode!r} or corner {corner!r} unknown")
                key = (plain(endpoint), mode, corner)
                slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


# slack <side> <role> <is port> <slack ns> <endpoint> <startpoint>
def read_signoff(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            try:
                _, _, role, port, slack, endpoint, _ = fields
                slack = float(slack) * 1000.0
                if not math.isfinite(slack):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: {line.strip()!r}") from None
            if port not in ("0", "1") or "hold" not in role:
                raise Unreadable(f"{path}:{number}: {line.strip()!r}")
            endpoint = plain(endpoint)
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise Unreadable(f"{path}: no hold slack lines")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the sign-off command's output folder")
    parser.add_argument("flow", nargs="+", help="the flow's hold tables (scripts/hold_report.tcl)")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference allowed, ps")
    parser.add_argument("--count", type=int, default=100, help="worst sign-off endpoints compared per corner")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        # each endpoint at the mode where sign-off reads its hold worse
        signoff = {corner: {} for corner in CORNERS}
        for corner in CORNERS:
            for mode in MODES:
                for endpoint, slack in read_signoff(args.signoff, mode, corner).items():
                    if endpoint not in signoff[corner] or slack < signoff[corner][endpoint][1]:
                        signoff[corner][endpoint] = (mode, slack)
    except (OSError, Unreadable) as error:
        print(f"hold-correlation: FAIL ({error})")
        return 1

    failed = []
    for mode in MODES:
        for corner in CORNERS.values():
            if not any(key[1:] == (mode, corner) for key in flow):
                failed.append(f"the flow's tables have no {mode} endpoint at {corner}")
    largest = 0.0
    for corner, flow_corner in CORNERS.items():
        worst = sorted(signoff[corner].items(), key=lambda item: (item[1][1], item[0]))[:args.count]
        if len(worst) < args.count:
            failed.append(f"{corner} has {len(worst)} sign-off endpoints, fewer than {args.count}")
        rows = []
        for endpoint, (mode, slack) in worst:
            key = (endpoint, mode, flow_corner)
            if key not in flow:
                failed.append(f"{endpoint} ({mode}, {corner}) missing from the flow's table")
                continue
            rows.append((flow[key] - slack, endpoint, mode, slack, flow[key]))
        if not rows:
            continue

        differences = [abs(row[0]) for row in rows]
        corner_largest = max(differences)
        largest = max(largest, corner_largest)
        later = sum(1 for row in rows if row[0] > 0)
        print(f"hold {corner}: {len(rows)} of the worst {args.count} endpoints, largest difference "
              f"{corner_largest:.2f} ps, mean {sum(differences) / len(rows):.2f} ps, flow higher on {later}, "
              f"mean flow minus sign-off {sum(row[0] for row in rows) / len(rows):+.2f} ps")
        print(f"  {'difference':>10} {'sign-off':>9} {'flow':>9}  {'mode':<6} endpoint")
        for difference, endpoint, mode, slack, flow_slack in sorted(rows, key=lambda row: -abs(row[0]))[:10]:
            print(f"  {difference:+10.2f} {slack:9.2f} {flow_slack:9.2f}  {mode:<6} {endpoint}")
        if corner_largest > args.tolerance:
            failed.append(f"{corner} differs by {corner_largest:.2f} ps, more than {args.tolerance} ps")

    if failed:
        for reason in failed[:20]:
            print(f"hold-correlation: {reason}")
        print(f"hold-correlation: FAIL ({len(failed)} faults)")
        return 1
    print(f"hold-correlation: PASS (largest difference {largest:.2f} ps, tolerance {args.tolerance} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
