#!/usr/bin/env python3
"""Write a copy of a structural netlist with one deliberate fault, for showing that a check fails."""
import argparse
import re
import sys

from scan_chains import read_instances

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)


def middle_flop(netlist, top, chain):
    instances, _ = read_instances(netlist, top)
    drivers = {net: name for name, (_, pins) in instances.items() for pin, net in pins.items()
               if pin in ("Y", "QN")}
    flops = []
    net = f"scan_out[{chain}]"
    while net in drivers and len(flops) <= len(instances):
        cell, pins = instances[drivers[net]]
        if cell.startswith("SDF"):
            flops.append(drivers[net])
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "INV", "HB")):
            net = pins.get("A", "")
        else:
            break
    if len(flops) < 3:
        sys.exit(f"netlist_fault: chain {chain} has {len(flops)} flops")
    return flops[len(flops) // 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap-cell", nargs=2, metavar=("CELL", "NEW_CELL"),
                       help="the first instance of CELL becomes NEW_CELL, pins unchanged")
    fault.add_argument("--swap-driver", nargs=2, metavar=("NET", "NEW_CELL"),
                       help="the instance that drives NET becomes NEW_CELL, pins unchanged")
    fault.add_argument("--tie-pin", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                       help="disconnect PIN of INSTANCE and tie it to 0 or 1")
    fault.add_argument("--cut-chain", type=int, metavar="CHAIN",
                       help="tie to 0 the scan input of the middle flop of scan chain CHAIN")
    parser.add_argument("--top", help="top module, for --cut-chain")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    if args.cut_chain is not None:
        args.tie_pin = (middle_flop(args.netlist, args.top, args.cut_chain), "SI", "0")

    if args.swap_cell or args.swap_driver:
        if args.swap_cell:
            cell, new_cell = args.swap_cell
            match = next((m for m in INSTANCE.finditer(text) if m.group(1) == cell), None)
        else:
            net, new_cell = args.swap_driver
            output = re.compile(r"\.(Y|QN)\s*\(\s*" + re.escape(net) + r"\s*\)")
            match = next((m for m in INSTANCE.finditer(text) if output.search(m.group(3))), None)
            cell = match.group(1) if match else None
        if match is None:
            sys.exit(f"netlist_fault: no instance to change")
        text = text[:match.start(1)] + new_cell + text[match.end(1):]
        change = f"{match.group(2)} changed from {cell} to {new_cell}"
    else:
        instance, pin, value = args.tie_pin
        match = next((m for m in INSTANCE.finditer(text) if m.group(2) == instance), None)
        if match is None:
            sys.exit(f"netlist_fault: no instance {instance}")
        pins = match.group(3)
        connection = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)")
        found = connection.search(pins)
        if found is None:
            sys.exit(f"netlist_fault: {instance} has no pin {pin}")
        pins = pins[:found.start()] + f".{pin}(1'b{value})" + pins[found.end():]
        text = text[:match.start(3)] + pins + text[match.end(3):]
        change = f"{instance} pin {pin} moved from {found.group(1).strip()} to 1'b{value}"

    with open(args.output, "w") as target:
        target.write(text)
    print(f"planted: {change}")


if __name__ == "__main__":
    main()
