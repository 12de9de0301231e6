#!/usr/bin/env python3
"""Flops on the free clock and behind clock gates, by unit and by register, with their clock and output
activity from a sign-off run's workload and their internal power.

usage: scripts/flop_census.py NETLIST SIGNOFF_DIR --lib LIB.. [--rst OUT.rst] [--top N]

The clock pin of every flop in the routed NETLIST is traced through buffers and inverters to a clock gate
or to the clock port. SIGNOFF_DIR is a sign-off output folder: activity/activity.tcl gives each pin's
transitions per second, power/instances.tsv each instance's power and report.json the clock period. A
register is a flop's name without its bit indices, and its unit is the chain of instance and generate
names in front of it. The share of cycles in which a flop's value changes is its output transitions per
second over the clock rate, and for a gated flop also over its enabled cycles (clock pin transitions / 2).
Any line it can't read, a flop without activity or power, or a flop total that differs from the netlist's
stops it with an error.
"""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_gating import ASSIGN, CONNECTION, INSTANCE, Library, net_name  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_PINS = ('CLK', 'CK', 'CLKN', 'GCLK')
OUTPUT_PINS = ('QN', 'Q')


def fail(message):
    print(f"flop-census: FAIL ({message})")
    sys.exit(1)


def read_activity(path):
    if not path.is_file():
        fail(f"missing {path}")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ACTIVITY.match(line)
        if match:
            try:
                activity[match.group(1).replace('\\', '')] = float(match.group(2))
            except ValueError:
                fail(f"unread activity line {number}: {line[:80]}")
        elif line.startswith('foreach ') and 'set_power_pin_activity' in line:
            # the loop that applies the table ends the file
            break
        else:
            fail(f"unread activity line {number}: {line[:80]}")
    else:
        fail(f"{path} does not end in the loop that applies it")
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_power(path):
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    header = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
    if not lines or lines[0].split('\t') != header:
        fail(f"unexpected header in {path}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6:
            fail(f"unread power line {number}: {line[:80]}")
        try:
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[5]))
        except ValueError:
            fail(f"unread power line {number}: {line[:80]}")
    return power


def read_netlist(path, library, clock):
    """[(instance, cell, pins, clock source)], with the source 'free' or the clock gate's instance name."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    modules = re.findall(r"^\s*module\b.*?^\s*endmodule\b", text, re.M | re.S)
    if len(modules) != 1:
        fail(f"{len(modules)} modules in {path}, expected one flat module")
    body = modules[0].split(";", 1)[1]

    drivers = {}
    aliases = {}
    instances = []
    unknown = set()
    for match in ASSIGN.finditer(body):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    for match in INSTANCE.finditer(body):
        cell, name, ports = match.group(1), match.group(2).strip().lstrip('\\'), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(ports)}
        if not pins:
            continue
        if cell not in library.directions:
            unknown.add(cell)
            continue
        instances.append((cell, name, pins))
        for pin, net in pins.items():
            if library.directions[cell].get(pin) == "output" and net:
                drivers[net] = (cell, name, pins)
    if unknown:
        fail(f"cells in no library: {sorted(unknown)[:5]}")

    def trace(net):
        seen = set()
        while True:
            while net in aliases and net not in drivers:
                net = aliases[net]
            if net == clock:
                return 'free'
            if net in seen or net not in drivers:
                return None
            seen.add(net)
            cell, name, pins = drivers[net]
            if cell in library.clock_gates:
                return name
            if cell in library.repeaters:
                net = next(net for pin, net in pins.items() if library.directions[cell].get(pin) == "input")
                continue
            return None

    flops = []
    for cell, name, pins in instances:
        if cell not in library.flops:
            continue
        clock_pins = [pin for pin in pins if pin in CLOCK_PINS]
        if len(clock_pins) != 1:
            fail(f"{name}: no single clock pin")
        source = trace(pins[clock_pins[0]])
        if source is None:
            fail(f"{name}: clock not traced to a gate or to {clock}")
        flops.append((name, cell, pins, clock_pins[0], source))
    return flops


def split_name(instance):
    """(unit with indices, register) of a flop instance: u_a.g_b[3].u_c.reg_name[5][2]$_DFF_P_"""
    name = re.sub(r'\$\w+$', '', instance)
    parts = re.split(r'\.(?![^\[]*\])', name)
    unit = []
    while len(parts) > 1 and re.match(r'(u|g)_\w+(\[\d+\])?$', parts[0]):
        unit.append(parts.pop(0))
    register = re.sub(r'(\[\d+\])+$', '', '.'.join(parts))
    return '.'.join(unit) or '(top)', register


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', type=Path)
    parser.add_argument('signoff_dir', type=Path)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--rst', type=Path, help='write the tables here as well')
    parser.add_argument('--top', type=int, default=20, help='registers listed, by internal power')
    args = parser.parse_args()

    library = Library()
    for path in args.lib:
        if not Path(path).is_file():
            fail(f"missing library {path}")
        library.read(path)
    if not library.flops or not library.clock_gates:
        fail("no flop or clock gate cell in the libraries")

    report_path = args.signoff_dir / 'report.json'
    if not report_path.is_file():
        fail(f"missing {report_path}")
    period_ns = json.loads(report_path.read_text()).get('figures', {}).get('period_ns')
    if not period_ns:
        fail(f"{report_path} has no period_ns")
    activity = read_activity(args.signoff_dir / 'activity' / 'activity.tcl')
    power = read_power(args.signoff_dir / 'power' / 'instances.tsv')
    flops = read_netlist(args.netlist, library, args.clock)

    # the bench's clock counts the cycles; it has to run at the period of the run
    if args.clock not in activity:
        fail(f"no activity for the clock port {args.clock}")
    cycle_rate = activity[args.clock] / 2
    if abs(cycle_rate * period_ns * 1e-9 - 1) > 0.01:
        fail(f"clock port toggles at {cycle_rate:.4g} cycles per second, not at the period {period_ns} ns")

    groups = {}
    for name, cell, pins, clock_pin, source in flops:
        output_pins = [pin for pin in OUTPUT_PINS if pin in pins]
        if len(output_pins) != 1:
            fail(f"{name}: no single output pin")
        clock_name = f"{name}.{clock_pin}"
        output_name = f"{name}.{output_pins[0]}"
        for pin_name in (clock_name, output_name):
            if pin_name not in activity:
                fail(f"no activity for {pin_name}")
        if name not in power:
            fail(f"no power for {name}")
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")
        unit, register = split_name(name)
        key = (unit, register)
        if key not in groups:
            groups[key] = {'unit': unit, 'register': register, 'flops': 0, 'clock': 0.0, 'output': 0.0,
                           'internal': 0.0, 'total': 0.0, 'sources': set()}
        group = groups[key]
        group['flops'] += 1
        group['clock'] += activity[clock_name]
        group['output'] += activity[output_name]
        group['internal'] += power[name][1]
        group['total'] += power[name][2]
        group['sources'].add(source)

    # every flop of the netlist, and every flop that the power table has, is in exactly one group
    counted = sum(group['flops'] for group in groups.values())
    power_flops = sum(1 for cell, _, _ in power.values() if cell in library.flops)
    if counted != len(flops) or counted != power_flops:
        fail(f"{counted} flops counted, {len(flops)} in the netlist, {power_flops} in the power table")
    mixed = [group for group in groups.values() if len(group['sources']) > 1
             and 'free' in group['sources']]
    for group in groups.values():
        group['free'] = group['sources'] == {'free'}
        group['gate'] = ('free clock' if group['free'] else
                         ', '.join(sorted(re.sub(r'\.u_icg$', '', source) for source in group['sources'])))
        bits = group['flops']
        group['enabled_share'] = group['clock'] / 2 / bits / cycle_rate
        group['change_share'] = group['output'] / bits / cycle_rate
        group['change_enabled'] = group['output'] / (group['clock'] / 2) if group['clock'] else 0.0

    def unit_of(group):
        return re.sub(r'\[\d+\]', '[*]', group['unit'])

    # by unit
    units = defaultdict(lambda: {'free': 0, 'gated': 0, 'free_mw': 0.0, 'gated_mw': 0.0, 'free_changes': 0.0})
    for group in groups.values():
        unit = units[unit_of(group)]
        if group['free']:
            unit['free'] += group['flops']
            unit['free_mw'] += group['internal'] * 1e3
            unit['free_changes'] += group['output']
        else:
            unit['gated'] += group['flops']
            unit['gated_mw'] += group['internal'] * 1e3

    unit_rows = []
    for name, unit in sorted(units.items(), key=lambda item: -item[1]['free_mw']):
        changes = unit['free_changes'] / unit['free'] / cycle_rate if unit['free'] else 0.0
        unit_rows.append((name, f"{unit['free']}", f"{unit['free_mw']:.3f}",
                          f"{100 * changes:.2f}" if unit['free'] else '', f"{unit['gated']}",
                          f"{unit['gated_mw']:.3f}"))
    totals = {key: sum(unit[key] for unit in units.values()) for key in ('free', 'gated', 'free_mw', 'gated_mw')}
    free_changes = sum(unit['free_changes'] for unit in units.values())
    unit_rows.append(('total', f"{totals['free']}", f"{totals['free_mw']:.3f}",
                      f"{100 * free_changes / max(totals['free'], 1) / cycle_rate:.2f}", f"{totals['gated']}",
                      f"{totals['gated_mw']:.3f}"))

    # the largest registers by internal power
    ranked = sorted(groups.values(), key=lambda group: -group['internal'])[:args.top]
    group_rows = []
    for group in ranked:
        group_rows.append((f"{group['unit']}.{group['register']}", group['gate'], f"{group['flops']}",
                           f"{group['clock'] / group['flops']:.4g}", f"{100 * group['enabled_share']:.1f}",
                           f"{100 * group['change_share']:.2f}",
                           '' if group['free'] else f"{100 * group['change_enabled']:.2f}",
                           f"{group['internal'] * 1e3:.3f}"))

    # the same registers, window copies added up
    merged = defaultdict(lambda: {'flops': 0, 'clock': 0.0, 'output': 0.0, 'internal': 0.0, 'free': True})
    for group in groups.values():
        entry = merged[(unit_of(group), group['register'], group['free'])]
        entry['flops'] += group['flops']
        entry['clock'] += group['clock']
        entry['output'] += group['output']
        entry['internal'] += group['internal']
        entry['free'] = group['free']
    free_rows = []
    for (unit, register, free), entry in sorted(merged.items(), key=lambda item: -item[1]['internal']):
        if not free:
            continue
        free_rows.append((f"{unit}.{register}", f"{entry['flops']}",
                          f"{100 * entry['output'] / entry['flops'] / cycle_rate:.2f}",
                          f"{entry['internal'] * 1e3:.3f}"))
        if len(free_rows) == args.top:
            break

    def rst_table(header, rows):
        widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
        rule = '  '.join('=' * width for width in widths)
        lines = [rule, '  '.join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
        for row in rows:
            lines.append('  '.join(f"{cell:<{width}}" if index < 2 and not cell[:1].isdigit() else f"{cell:>{width}}"
                                   for index, (cell, width) in enumerate(zip(row, widths))))
        lines.append(rule)
        return lines

    def list_table(title, header, rows):
        lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        return lines

    summary = (f"{counted} flops: {totals['free']} on the free clock ({totals['free_mw']:.2f} mW internal), "
               f"{totals['gated']} behind clock gates ({totals['gated_mw']:.2f} mW internal); clock "
               f"{1e9 / cycle_rate:.3f} ns in the workload run")
    unit_header = ('unit', 'free flops', 'free mW', 'free % changed', 'gated flops', 'gated mW')
    group_header = ('register', 'clock', 'flops', 'clock pin tr/s', '% clocked', '% changed',
                    '% changed when clocked', 'mW')
    free_header = ('register', 'flops', '% changed', 'mW')
    group_title = f'Largest registers by internal power (top {len(group_rows)})'
    free_title = f'Largest free-clock registers, window copies added (top {len(free_rows)})'
    print('\n'.join(['Flops by unit', '', *rst_table(unit_header, unit_rows), '', group_title, '',
                     *rst_table(group_header, group_rows), '', free_title, '', *rst_table(free_header, free_rows)]))
    if args.rst:
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        text = ['.. generated by scripts/flop_census.py from the routed netlist and a sign-off run; do not edit',
                '', summary, '', *list_table('Flops by unit', unit_header, unit_rows), '',
                *list_table(group_title, group_header, group_rows), '',
                *list_table(free_title, free_header, free_rows)]
        args.rst.write_text('\n'.join(text) + '\n')
    if mixed:
        names = [f"{group['unit']}.{group['register']}" for group in mixed]
        print(f"flop-census: note: registers with flops on the free clock and behind a gate: {names[:5]}")
    print(f"flop-census: PASS ({summary})")
    return 0


if __name__ == '__main__':
    sys.exit(main())
