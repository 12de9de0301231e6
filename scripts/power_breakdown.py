#!/usr/bin/env python3
"""Power of the block by unit and by pin class, from a sign-off run's power report.

usage: scripts/power_breakdown.py SIGNOFF_DIR [SIGNOFF_DIR..] [--labels A B..] [--rst OUT.rst]

Reads, from each sign-off output folder SIGNOFF_DIR (build/signoff/NAME):
  power/instances.tsv    power of every leaf instance (internal, switching, leakage, in W)
  power/macro*.lib       the RAM views that the power step read, for each clock pin's energy per edge
  activity/activity.tcl  the transitions per second of every pin, from the workload run
  report.json            the sign-off figures power_mw and macro_power_mw

It splits each RAM's internal power into its clock pins (energy per edge times the pin's transitions) and the
rest, groups every instance by unit (its place in the hierarchy) and by class (RAM clock pins, other RAM power,
flops, clock gates, clock buffers and inverters, other logic), and adds the fixed power per RAM that sign-off
adds on top (power_mw minus the instances' sum). Any line it can't read stops it with an error. With several
folders, the tables set them side by side, in the order given.
"""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"power-breakdown: FAIL ({message})")
    sys.exit(1)


def clock_pin_energy(liberty_files):
    """{(cell, pin): (rise_pj, fall_pj)} for pins marked 'clock : true' with one energy value each way."""
    energies = {}
    for path in liberty_files:
        text = path.read_text()
        cell_match = re.search(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if not cell_match:
            fail(f"no cell in {path}")
        cell = cell_match.group(1)
        for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body_start = pin_match.end()
            depth = 1
            index = body_start
            while depth and index < len(text):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                index += 1
            body = text[body_start:index]
            if not re.search(r'\bclock\s*:\s*true', body):
                continue
            values = {}
            for edge in ('rise_power', 'fall_power'):
                edge_match = re.search(edge + r'\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]+)"', body)
                if not edge_match:
                    fail(f"no {edge} on {cell}/{pin_match.group(1)} in {path}")
                numbers = {float(v) for v in edge_match.group(1).split(',')}
                if len(numbers) != 1:
                    fail(f"{cell}/{pin_match.group(1)} {edge} depends on slew; this report takes one value")
                values[edge] = numbers.pop()
            energies[(cell, pin_match.group(1))] = (values['rise_power'], values['fall_power'])
    return energies


def read_activity(path):
    """{pin name: transitions per second}, names as in the power report (no escapes)."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace('\\', '')] = float(match.group(2))
        elif line.startswith('foreach ') and 'set_power_pin_activity' in line:
            break  # the loop that applies the table ends the file
        else:
            fail(f"unread activity line {number + 1}: {line[:80]}")
    else:
        fail("the activity file does not end in the loop that applies it")
    if not activity:
        fail("no activity in the file")
    return activity


def unit_of(instance):
    parts = instance.split('.')
    if len(parts) == 1:
        if instance.startswith(('clkbuf', 'clkinv', 'clkload')):
            return 'clock tree'
        return 'top level (repair buffers, ties, taps)'
    if parts[0] == 'u_statistics':
        if len(parts) == 2:
            return 'statistics: reset copies'
        second = re.sub(r'\[\d+\]', '[*]', parts[1])
        if second == 'g_window[*]':
            if len(parts) > 3 and parts[2] == 'u_window' and parts[3] == 'u_bin_ram':
                return 'statistics: bin RAMs and their clocks'
            return 'statistics: windows'
        return f'statistics: {second}'
    if parts[0] == 'u_normalizer' and len(parts) > 1 and parts[1] == 'u_gain_ram':
        return 'normalizer: gain RAM and its clock'
    return parts[0]


def class_of(instance, cell):
    if cell.startswith(('fakeregfile', 'fakeram')):
        return 'RAM'
    if cell.startswith('ICG'):
        return 'clock gates'
    if cell.startswith(('SDF', 'DFF', 'DHL', 'DLL', 'ASYNC')):
        return 'flops and latches'
    if cell.startswith(('TAPCELL', 'FILLER', 'DECAP')):
        return 'taps and fill'
    if re.match(r'(BUF|INV|CKINV)', cell) and (
            instance.startswith(('clkbuf', 'clkinv', 'clkload')) or instance.endswith('_clock_buffer')
            or '_clock_gate' in instance):
        return 'clock buffers and inverters'
    return 'other logic'


def breakdown(folder):
    table = folder / 'power' / 'instances.tsv'
    activity_file = folder / 'activity' / 'activity.tcl'
    report_file = folder / 'report.json'
    libs = sorted((folder / 'power').glob('macro*.lib'))
    for path in (table, activity_file, report_file):
        if not path.is_file():
            fail(f"missing {path}")
    if not libs:
        fail(f"no RAM views in {folder / 'power'}")

    figures = json.loads(report_file.read_text()).get('figures', {})
    if 'power_mw' not in figures:
        fail(f"{report_file} has no power_mw")
    energies = clock_pin_energy(libs)
    activity = read_activity(activity_file)

    by_unit = defaultdict(float)
    by_class = defaultdict(float)
    ram_pins = []
    instance_total = 0.0
    ram_count = 0
    lines = table.read_text().splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w',
                                              'total_w']:
        fail(f"unexpected header in {table}")
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != 6:
            fail(f"unread power line: {line[:80]}")
        instance, cell = fields[0], fields[1]
        total = float(fields[5]) * 1e3
        instance_total += total
        kind = class_of(instance, cell)
        by_unit[unit_of(instance)] += total
        if kind == 'RAM':
            ram_count += 1
            clock_mw = 0.0
            for (lib_cell, pin), (rise, fall) in energies.items():
                if lib_cell != cell:
                    continue
                name = f"{instance}.{pin}"
                if name not in activity:
                    fail(f"no activity for {name}")
                # pJ per edge x edges per second / 2 for each direction, in mW
                pin_mw = (rise + fall) / 2 * activity[name] * 1e-9
                clock_mw += pin_mw
                ram_pins.append((name, activity[name], pin_mw))
            by_class['RAM clock pins (internal)'] += clock_mw
            by_class['RAM, other internal, switching and leakage'] += total - clock_mw
        else:
            by_class[kind] += total

    fixed = figures['power_mw'] - instance_total
    by_class['RAM, fixed power per macro from the specification'] += fixed
    by_unit['RAMs, fixed power per macro from the specification'] += fixed
    return {'power_mw': figures['power_mw'], 'instances': instance_total, 'fixed': fixed, 'rams': ram_count,
            'unit': by_unit, 'class': by_class, 'pins': ram_pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('signoff_dirs', type=Path, nargs='+')
    parser.add_argument('--labels', nargs='+', help='column titles, one per folder')
    parser.add_argument('--rst', type=Path, help='also write the tables as reStructuredText')
    args = parser.parse_args()
    labels = args.labels or [str(folder) for folder in args.signoff_dirs]
    if len(labels) != len(args.signoff_dirs):
        fail("give one label per folder")
    results = [breakdown(folder) for folder in args.signoff_dirs]

    def rows(key):
        names = sorted({name for result in results for name in result[key]},
                       key=lambda name: -results[-1][key].get(name, 0.0))
        return [(name, [result[key].get(name, 0.0) for result in results]) for name in names]

    out = []
    for label, result in zip(labels, results):
        out.append(f"{label}: sign-off power_mw {result['power_mw']:.2f}, instances {result['instances']:.2f} mW, "
                   f"fixed RAM power {result['fixed']:.2f} mW for {result['rams']} RAMs")
    for key, title in (('unit', 'by unit, mW'), ('class', 'by class, mW')):
        out.append('')
        out.append(title + ': ' + ' | '.join(labels))
        for name, values in rows(key):
            out.append('  ' + ''.join(f"{value:9.2f}" for value in values) + f"  {name}")
    for label, result in zip(labels, results):
        out.append('')
        out.append(f"{label}: RAM clock pins, transitions per second and mW")
        for name, rate, value in result['pins']:
            out.append(f"  {rate:10.4g}  {value:6.3f}  {name}")
    print('\n'.join(out))

    if args.rst:
        def rst_table(title, table_rows):
            width = max(len(name) for name, _ in table_rows + [('total (sign-off power_mw)', None)])
            rule = '=' * width + ''.join('  ' + '=' * max(8, len(label)) for label in labels)
            head = f"{'part':<{width}}" + ''.join(f"  {label:>{max(8, len(label))}}" for label in labels)
            text = [title, '', rule, head, rule]
            for name, values in table_rows:
                text.append(f"{name:<{width}}" + ''.join(f"  {value:>{max(8, len(label))}.2f}"
                                                          for value, label in zip(values, labels)))
            text.append(f"{'total (sign-off power_mw)':<{width}}" + ''.join(
                f"  {result['power_mw']:>{max(8, len(label))}.2f}" for result, label in zip(results, labels)))
            text.append(rule)
            return text
        text = ['.. generated by scripts/power_breakdown.py from sign-off power reports; do not edit', '']
        text += rst_table('Power by unit, mW', rows('unit')) + [''] + rst_table('Power by class, mW', rows('class'))
        args.rst.write_text('\n'.join(text) + '\n')


if __name__ == '__main__':
    main()
