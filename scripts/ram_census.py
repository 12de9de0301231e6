#!/usr/bin/env python3
"""RAM accesses over the workload run, counted by a bench that wraps the testbench, with the front-end enable
and sample cycles. Writes the figures as reStructuredText tables.

usage: scripts/ram_census.py NAME [--rst OUT.rst] [--expect-fail] [+PLUSARG..] SOURCES..
environment: CHECKS, SIMULATE (the simulator's four-state command), CELL_MODEL_DIR, MACRO_MODELS
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

BENCH = Path('tests/census/ram_census_tb.sv')
WINDOWS = 8
FIGURE = re.compile(r'^FIGURE (\S+) (\S+)$')


def fail(name, message):
    print(f"ram-census {name}: FAIL ({message})")
    sys.exit(1)


def run(name, sources, plusargs):
    for variable in ('CHECKS', 'SIMULATE', 'CELL_MODEL_DIR', 'MACRO_MODELS'):
        if not os.environ.get(variable):
            fail(name, f"{variable} not set")
    if not sources:
        fail(name, "no sources")
    for source in sources + [str(BENCH)]:
        if not Path(source).is_file() or Path(source).stat().st_size == 0:
            fail(name, f"no source {source}")
    checks = Path(os.environ['CHECKS'])
    work = checks / 'census' / name
    work.mkdir(parents=True, exist_ok=True)

    # the cell models serve the clock gate cell in the RTL
    cells = checks / 'cells'
    with open(work / 'cells.log', 'w') as log:
        prepared = subprocess.run([sys.executable, 'scripts/cell_models.py', os.environ['CELL_MODEL_DIR'], str(cells)],
                                  stdout=log, stderr=subprocess.STDOUT)
    if prepared.returncode != 0:
        fail(name, f"cell models not prepared, see {work / 'cells.log'}")

    command = (os.environ['SIMULATE'].split() + ['-f', str(cells / 'files.f')] + os.environ['MACRO_MODELS'].split()
               + sources + [str(BENCH), '--top', 'ram_census_tb', '+test=workload'] + plusargs)
    log_path = work / 'simulation.log'
    with open(log_path, 'w') as log:
        simulated = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = log_path.read_text()
    bench = re.findall(r'BENCH (?:PASS|FAIL).*', text)
    if not bench:
        fail(name, f"no bench result, simulator exit {simulated}, log {log_path}")
    if simulated != 0 or bench[-1] != 'BENCH PASS':
        fail(name, f"bench: {bench[-1]}, simulator exit {simulated}, log {log_path}")
    figures = {}
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures, log_path


def check(name, figures, log_path):
    keys = ['census_cycles', 'front_enable_cycles', 'front_beat_cycles', 'front_normalizer_samples',
            'front_sample_cycles', 'gain_ram_accesses', 'gain_ram_reads', 'gain_ram_reads_held', 'gain_ram_writes',
            'gain_samples_same_cell']
    kinds = ['reads', 'update_reads', 'forwarded_updates', 'readout_reads', 'writes', 'sums', 'sum_writes', 'clears',
             'reset_clears', 'overwritten_next', 'overwritten_later']
    keys += [f'bin_ram_{kind}.{w}' for kind in kinds for w in range(WINDOWS)]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(name, f"{len(missing)} figures missing ({', '.join(missing[:4])}), log {log_path}")
    if figures['census_cycles'] == 0 or figures['front_sample_cycles'] == 0:
        fail(name, "no cycle or no sample counted")

    # the accesses at the pins must add up to the accesses by kind
    faults = []
    if figures['gain_ram_accesses'] != figures['gain_ram_reads'] + figures['gain_ram_writes']:
        faults.append(f"gain RAM: {figures['gain_ram_accesses']:.0f} enables for "
                      f"{figures['gain_ram_reads'] + figures['gain_ram_writes']:.0f} reads and writes")
    for w in range(WINDOWS):
        bin_figure = lambda kind: figures[f'bin_ram_{kind}.{w}']
        if bin_figure('reads') != bin_figure('update_reads') + bin_figure('readout_reads'):
            faults.append(f"window {w}: {bin_figure('reads'):.0f} read enables for "
                          f"{bin_figure('update_reads') + bin_figure('readout_reads'):.0f} update and readout reads")
        if bin_figure('writes') != bin_figure('sum_writes') + bin_figure('clears'):
            faults.append(f"window {w}: {bin_figure('writes'):.0f} write enables for "
                          f"{bin_figure('sum_writes') + bin_figure('clears'):.0f} sums and clears")
        if bin_figure('update_reads') + bin_figure('forwarded_updates') != bin_figure('sums'):
            faults.append(f"window {w}: {bin_figure('sums'):.0f} sums for "
                          f"{bin_figure('update_reads') + bin_figure('forwarded_updates'):.0f} updates")
    if faults:
        fail(name, '; '.join(faults[:3]))


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "n/a"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append('  '.join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return lines


def tables(figures):
    count = lambda key: f"{figures[key]:.0f}"
    cycles = figures['census_cycles']
    front = [
        ('cycles counted, from the end of reset', count('census_cycles'), '100.0'),
        ('front-end enable', count('front_enable_cycles'), share(figures['front_enable_cycles'], cycles)),
        ('accepted beats', count('front_beat_cycles'), share(figures['front_beat_cycles'], cycles)),
        ('samples into the normalizer', count('front_normalizer_samples'),
         share(figures['front_normalizer_samples'], cycles)),
        ('samples broadcast to the windows', count('front_sample_cycles'),
         share(figures['front_sample_cycles'], cycles)),
        ('gain RAM reads', count('gain_ram_reads'), share(figures['gain_ram_reads'], cycles)),
        ('gain RAM reads of the word already held', count('gain_ram_reads_held'),
         share(figures['gain_ram_reads_held'], cycles)),
        ('gain RAM writes', count('gain_ram_writes'), share(figures['gain_ram_writes'], cycles)),
        ('samples of the previous sample cell', count('gain_samples_same_cell'),
         share(figures['gain_samples_same_cell'], cycles)),
    ]
    bins = []
    totals = [0.0] * 9
    for w in range(WINDOWS):
        values = [figures[f'bin_ram_{kind}.{w}'] for kind in
                  ('update_reads', 'forwarded_updates', 'readout_reads', 'sums', 'sum_writes', 'overwritten_next',
                   'overwritten_later', 'clears', 'reset_clears')]
        values[7] -= values[8]
        totals = [total + value for total, value in zip(totals, values)]
        bins.append([f"u_statistics.g_window[{w}].u_window"] + [f"{value:.0f}" for value in values[:6]]
                    + [share(values[5], values[4])] + [f"{value:.0f}" for value in values[6:]])
    bins.append(['total'] + [f"{value:.0f}" for value in totals[:6]]
                + [share(totals[5], totals[4])] + [f"{value:.0f}" for value in totals[6:]])
    text = ['Front end and gain RAM', '', *rst_table(('event', 'cycles', '% of cycles'), front), '',
            'Bin RAMs', '',
            *rst_table(('window', 'update reads', 'forwarded updates', 'readout reads', 'sums', 'sum writes',
                        'overwritten next cycle', '% of sum writes', 'overwritten later', 'readout clears',
                        'clears after reset'), bins)]
    return text, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('name')
    parser.add_argument('--rst', type=Path, help='write the tables here as well')
    parser.add_argument('--expect-fail', action='store_true',
                        help='for a planted fault: pass only when the census finds the counts inconsistent')
    args, inputs = parser.parse_known_args()
    plusargs = [item for item in inputs if item.startswith('+')]
    sources = [item for item in inputs if not item.startswith('+')]
    unknown = [item for item in sources if item.startswith('-')]
    if unknown:
        fail(args.name, f"unknown option {unknown[0]}")

    if args.expect_fail:
        result = subprocess.run([sys.executable, __file__, args.name] + inputs, capture_output=True, text=True)
        print(result.stdout, end='')
        if result.returncode != 0 and 'enables for' in result.stdout:
            print(f"ram-census {args.name}: PASS (planted fault found)")
            return 0
        print(f"ram-census {args.name}: FAIL (planted fault not found, exit {result.returncode})")
        return 1

    figures, log_path = run(args.name, sources, plusargs)
    check(args.name, figures, log_path)
    text, totals = tables(figures)
    print('\n'.join(text))
    if args.rst:
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        args.rst.write_text('.. generated by scripts/ram_census.py from the workload run; do not edit\n\n'
                            + '\n'.join(text) + '\n')
    print(f"ram-census {args.name}: PASS (gain reads of the held word "
          f"{share(figures['gain_ram_reads_held'], figures['gain_ram_reads'])}%, sum writes overwritten next cycle "
          f"{share(totals[5], totals[4])}%)")
    return 0


if __name__ == '__main__':
    sys.exit(main())
