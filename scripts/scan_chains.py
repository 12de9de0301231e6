#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from each scan output back to its scan input, and write their
lengths and inversions for the scan shift testbench."""
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_instances(path, top):
    with open(path) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if start is None:
        sys.exit(f"scan_chains: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        instances[name] = (cell, dict(CONNECTION.findall(pins)))
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", help="SystemVerilog include file to write")
    parser.add_argument("--order", help="text file to write with each chain's flops from scan_in to scan_out")
    args = parser.parse_args()

    instances, assigns = read_instances(args.netlist, args.top)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}

    problems = []
    lengths = []
    inversions = []
    orders = []
    seen = Counter()
    for chain in range(args.chains):
        net = f"scan_out[{chain}]"
        length = 0
        inverted = 0
        order = []
        end = None
        while end is None:
            if net in assigns:
                net = assigns[net]
                continue
            if net.startswith("scan_in["):
                end = net
                break
            driver = drivers.get(net)
            if driver is None:
                end = f"undriven net {net}"
                break
            cell, pins = instances[driver]
            if driver in flops:
                length += 1
                inverted ^= 1
                order.append(driver)
                seen[driver] += 1
                if seen[driver] > 1:
                    end = f"loop at {driver}"
                    break
                net = pins.get("SI", "")
            elif cell.startswith(("BUF", "HB")):
                net = pins.get("A", "")
            elif cell.startswith("INV"):
                inverted ^= 1
                net = pins.get("A", "")
            else:
                end = f"{cell} {driver}"
        if end != f"scan_in[{chain}]":
            problems.append(f"chain {chain}: scan_out[{chain}] reaches {end} after {length} flops")
        lengths.append(length)
        inversions.append(inverted)
        orders.append(order[::-1])

    unchained = len(flops) - len(seen)
    if unchained:
        problems.append(f"{unchained} of {len(flops)} scan flops are on no chain")
    doubled = [name for name, count in seen.items() if count > 1]
    if doubled:
        problems.append(f"{len(doubled)} flops are on more than one chain")

    if args.include:
        with open(args.include, "w") as include:
            include.write(f"localparam int CHAINS = {args.chains};\n")
            include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
            include.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")

    # every scan flop is an SDFH with only QN, so each flop inverts the data that it passes on
    if args.order and not problems:
        with open(args.order, "w") as order_file:
            order_file.write(f"# scan chains of {args.top}: shift with scan_en high, one flop per shift clock; each flop's\n"
                             "# output is the inverse of its scan input\n")
            for chain, order in enumerate(orders):
                order_file.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] length {len(order)} "
                                 f"inverting {inversions[chain]}\n")
                for position, flop in enumerate(order):
                    order_file.write(f"  {position:4d} {flop.lstrip(chr(92))}\n")

    print(f"scan chains: {len(flops)} scan flops, lengths {' '.join(map(str, lengths))}, "
          f"inverting {' '.join(map(str, inversions))}")
    for problem in problems:
        print(f"scan chains: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
