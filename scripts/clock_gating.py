#!/usr/bin/env python3
"""Count the flip-flops of a gate-level netlist that are clocked through an integrated clock gate, the macro
clock pins behind one, and the flip-flops with an asynchronous set or reset. The clock pin of every flop and
macro is traced back through buffers and inverters to a clock gate or to a port. Fails when a flop has an
asynchronous set or reset, when no flop is gated, when a macro clock pin runs on the free clock, when a gate
drives nothing, or when a clock pin can't be traced."""
import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"function\s*:\s*\"([^\"]*)\"")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
FLOP_GROUP = re.compile(r"^\s*ff\s*\([^)]*\)\s*\{([^}]*)\}", re.M)


class Library:
    def __init__(self):
        self.directions = {}
        self.flops = set()
        self.async_flops = set()
        self.clock_gates = set()
        self.latches = set()
        self.repeaters = set()
        self.clock_pins = {}

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in CELL.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            self.read_cell(match.group(1), text[match.end():end])

    def read_cell(self, name, body):
        pins = {}
        pin_starts = list(PIN.finditer(body))
        for index, match in enumerate(pin_starts):
            end = pin_starts[index + 1].start() if index + 1 < len(pin_starts) else len(body)
            chunk = body[match.end():end]
            direction = DIRECTION.search(chunk)
            function = FUNCTION.search(chunk)
            pins[match.group(1)] = (direction.group(1) if direction else "internal",
                                    function.group(1).strip() if function else None)
        self.directions[name] = {pin: direction for pin, (direction, _) in pins.items()}
        self.clock_pins[name] = [match.group(1) for index, match in enumerate(pin_starts)
                                 if re.search(r"\bclock\s*:\s*true", body[match.end():pin_starts[index + 1].start()
                                              if index + 1 < len(pin_starts) else len(body)])]
        if "clock_gating_integrated_cell" in body:
            self.clock_gates.add(name)
        elif re.search(r"^\s*latch\s*\(", body, re.M):
            self.latches.add(name)
        flop = FLOP_GROUP.search(body)
        if flop:
            self.flops.add(name)
            if re.search(r"\b(clear|preset)\s*:", flop.group(1)):
                self.async_flops.add(name)
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
            self.repeaters.add(name)


def net_name(text):
    return text.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    library = Library()
    for path in args.lib:
        library.read(path)
    if not library.flops or not library.clock_gates:
        sys.exit("clock gating: FAIL (no flip-flop or clock gate cell in the libraries)")

    with open(args.netlist) as stream:
        text = stream.read()
    modules = re.findall(r"^\s*module\b.*?^\s*endmodule\b", text, re.M | re.S)
    if len(modules) != 1:
        sys.exit(f"clock gating: FAIL ({len(modules)} modules in {args.netlist}, expected one flat module)")
    body = modules[0].split(";", 1)[1]

    drivers = {}
    aliases = {}
    instances = []
    unknown = collections.Counter()
    for match in ASSIGN.finditer(body):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    for match in INSTANCE.finditer(body):
        cell, name, ports = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(ports)}

        # fill and tap cells have no pins and no Liberty
        if not pins:
            continue
        if cell not in library.directions:
            unknown[cell] += 1
            continue
        instances.append((cell, name, pins))
        for pin, net in pins.items():
            if library.directions[cell].get(pin) == "output" and net:
                drivers[net] = (cell, name, pins)

    def trace(net):
        seen = set()
        while True:
            while net in aliases and net not in drivers:
                net = aliases[net]
            if net == args.clock:
                return "port", None
            if net in seen or net not in drivers:
                return "untraced", net
            seen.add(net)
            cell, name, pins = drivers[net]
            if cell in library.clock_gates:
                return "gate", name
            if cell in library.repeaters:
                net = next(net for pin, net in pins.items() if library.directions[cell].get(pin) == "input")
                continue
            return "untraced", f"{name} ({cell})"

    flops = [(cell, name, pins) for cell, name, pins in instances if cell in library.flops]
    gates = [name for cell, name, pins in instances if cell in library.clock_gates]
    async_flops = [name for cell, name, pins in flops if cell in library.async_flops]
    latches = [name for cell, name, pins in instances if cell in library.latches]
    sources = collections.Counter()
    gate_loads = collections.Counter()
    untraced = []
    for cell, name, pins in flops:
        clock_pins = [pin for pin in pins if pin in ("CLK", "CK", "CLKN", "GCLK")]
        if len(clock_pins) != 1:
            untraced.append(f"{name}: no clock pin")
            continue
        source, where = trace(pins[clock_pins[0]])
        sources[source] += 1
        if source == "gate":
            gate_loads[where] += 1
        elif source == "untraced":
            untraced.append(f"{name}: {where}")

    # macros: every cell that is no flop, latch or gate and has clock pins
    macro_pins = collections.Counter()
    for cell, name, pins in instances:
        if cell in library.flops or cell in library.latches or cell in library.clock_gates:
            continue
        for pin in library.clock_pins.get(cell, []):
            if pin not in pins or not pins[pin]:
                untraced.append(f"{name}/{pin}: unconnected")
                continue
            source, where = trace(pins[pin])
            macro_pins[source] += 1
            if source == "gate":
                gate_loads[where] += 1
            elif source == "untraced":
                untraced.append(f"{name}/{pin}: {where}")

    label = f" {args.label}" if args.label else ""
    gated = sources["gate"]
    print(f"clock gating{label}: {len(flops)} flops, {gated} behind {len(gate_loads)} of {len(gates)} clock gates "
          f"({100.0 * gated / max(len(flops), 1):.1f}%), {sources['port']} on the free clock")
    if gate_loads:
        loads = sorted(gate_loads.values())
        print(f"clock gating{label}: flops and macro pins per gate {loads[0]} to {loads[-1]}, median {loads[len(loads) // 2]}")
    print(f"macro clock pins{label}: {sum(macro_pins.values())}, {macro_pins['gate']} behind clock gates, "
          f"{macro_pins['port']} on the free clock")
    print(f"asynchronous set or reset{label}: {len(async_flops)} flops {async_flops[:5]}")
    print(f"latches{label}: {len(latches)} {latches[:5]}")

    faults = []
    if unknown:
        faults.append(f"{sum(unknown.values())} instances of cells in no library: {dict(unknown.most_common(5))}")
    if not flops:
        faults.append("no flops")
    if untraced:
        faults.append(f"{len(untraced)} clock pins not traced to a gate or to {args.clock}: {untraced[:5]}")
    if async_flops:
        faults.append(f"{len(async_flops)} flops with an asynchronous set or reset")
    if not gated:
        faults.append("no flop behind a clock gate")
    if macro_pins["port"]:
        faults.append(f"{macro_pins['port']} macro clock pins on the free clock")
    if gates and len(gate_loads) < len(gates):
        idle = sorted(set(gates) - set(gate_loads))
        faults.append(f"{len(idle)} clock gates drive no flop or macro: {idle[:5]}")
    if faults:
        print(f"clock gating{label}: FAIL ({'; '.join(faults)})")
        return 1
    print(f"clock gating{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
