#!/usr/bin/env python3
"""Footprint of an ECO: what changed from one routed DEF to the next.

Reports, by name, the cells added, removed, resized (same place, another master) and moved, fillers apart, and
the nets whose wiring changed (new nets, nets rerouted, and nets that were removed). It checks what the ECO
must leave alone and the sign-off command's frozen check does not judge:

- the cells added are exactly those that the netlist patch added, with their masters (--added NAME:MASTER);
- the power grid: every special net, with its wires and vias, is the same in both DEFs;
- the M7 bands kept for the top's buses: the M7 blockages are the same, and no wire of the new DEF lies in one.

Placement of the other cells, the clock tree, the pins and the outline are the sign-off command's frozen check
(with the configuration's goals on cells added, removed, resized and moved); this script reports those
figures but does not judge them. Exit status 1 names each failure.

usage: footprint.py OLD.def NEW.def --added NAME:MASTER [...] [--rst FILE] [--label-old L --label-new L]
"""
import argparse
import re
import sys

FILLER = re.compile(r'^FILLER')


def section(text, name, path):
    match = re.search(rf'^{name} \d+ ;\s*$(.*?)^END {name}\s*$', text, re.M | re.S)
    if not match:
        sys.exit(f'eco footprint: FAIL (no {name} section in {path})')
    return match.group(1)


def statements(body):
    """The '- NAME ... ;' statements of a section, by name."""
    items = {}
    for chunk in re.split(r'^\s*- ', body, flags=re.M)[1:]:
        name = chunk.split(None, 1)[0]
        end = chunk.rfind(';')
        items[name] = chunk[:end].strip()
    return items


def read(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    if not units:
        sys.exit(f'eco footprint: FAIL (no UNITS in {path})')
    components = {}
    for name, body in statements(section(text, 'COMPONENTS', path)).items():
        words = body.split()
        master = words[1]
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', body)
        components[name] = (master, place.groups()[1:] if place else None)
    nets = {}
    for name, body in statements(section(text, 'NETS', path)).items():
        routed = body.find('+ ROUTED')
        nets[name] = body[routed:] if routed >= 0 else ''
    special = statements(section(text, 'SPECIALNETS', path))
    blockages = re.search(r'^BLOCKAGES \d+ ;\s*$(.*?)^END BLOCKAGES', text, re.M | re.S)
    bands = []
    if blockages:
        for match in re.finditer(r'- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', blockages.group(1)):
            bands.append(tuple(int(value) for value in match.groups()))
    return {'scale': int(units.group(1)), 'components': components, 'nets': nets, 'special': special,
            'bands': sorted(bands)}


def points_of(segment):
    """The points of a routed segment: '*' repeats the previous coordinate, and a RECT's offsets are taken
    from the point before it."""
    points = []
    rect = re.search(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', segment)
    for x, y in re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', re.sub(r'RECT \([^)]*\)', '', segment)):
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
    if rect and points:
        x, y = points[-1]
        dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
        points += [(x + dx0, y + dy0), (x + dx1, y + dy1)]
    return points


def m7_in_bands(nets, bands):
    """Wire segments on M7 that enter a band: (net, segment)."""
    found = []
    for name, routing in nets.items():
        for segment in re.finditer(r'(?:ROUTED|NEW) M7 (?:\d+ )?(?:(?:TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+) )*'
                                   r'(\( [^;]*?)(?=\s+NEW|\s*$)', routing):
            points = points_of(segment.group(1))
            if not points:
                continue
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            for band in bands:
                if min(xs) < band[2] and max(xs) > band[0] and min(ys) < band[3] and max(ys) > band[1]:
                    found.append((name, segment.group(0)[:60]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--added', nargs='*', default=[], help='NAME:MASTER of each cell that the patch added')
    parser.add_argument('--label-old', default='old')
    parser.add_argument('--label-new', default='new')
    parser.add_argument('--rst', help='write the footprint as a reStructuredText table')
    parser.add_argument('--show', type=int, default=12, help='names listed for each kind of change')
    args = parser.parse_args()

    old = read(args.old)
    new = read(args.new)
    faults = []

    def logic(components):
        return {name: value for name, value in components.items() if not FILLER.match(value[0])}

    old_cells, new_cells = logic(old['components']), logic(new['components'])
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    resized = sorted(name for name in set(old_cells) & set(new_cells)
                     if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][1] != new_cells[name][1])
    fillers_old = len(old['components']) - len(old_cells)
    fillers_new = len(new['components']) - len(new_cells)
    filler_changes = sum(1 for name, value in old['components'].items() if FILLER.match(value[0])
                         and new['components'].get(name) != value)
    filler_changes += sum(1 for name, value in new['components'].items() if FILLER.match(value[0])
                          and name not in old['components'])

    expected = {}
    for item in args.added:
        name, _, master = item.partition(':')
        expected[name] = master
    unexpected = [name for name in added if name not in expected]
    missing = [name for name in expected if name not in new_cells]
    wrong_master = [name for name in expected if name in new_cells and new_cells[name][0] != expected[name]]
    if unexpected:
        faults.append(f'{len(unexpected)} cells added that the patch did not add: {unexpected[:args.show]}')
    if missing:
        faults.append(f'cells of the patch missing from the new layout: {missing}')
    if wrong_master:
        faults.append(f'cells of the patch with another master: {wrong_master}')

    new_nets = sorted(set(new['nets']) - set(old['nets']))
    gone_nets = sorted(set(old['nets']) - set(new['nets']))
    rerouted = sorted(name for name in set(old['nets']) & set(new['nets']) if old['nets'][name] != new['nets'][name])

    grid_changed = sorted(name for name in set(old['special']) | set(new['special'])
                          if old['special'].get(name) != new['special'].get(name))
    if grid_changed:
        faults.append(f'the power grid changed: special nets {grid_changed}')
    if old['bands'] != new['bands']:
        faults.append(f'the M7 bands changed: {len(old["bands"])} blockages before, {len(new["bands"])} after')
    if not new['bands']:
        faults.append('no M7 band in the new DEF')
    intruders = m7_in_bands(new['nets'], new['bands'])
    if intruders:
        faults.append(f'{len(intruders)} M7 wire segments inside the bands: {intruders[:3]}')

    def names(items):
        shown = ', '.join(items[:args.show])
        return shown + (f' and {len(items) - args.show} more' if len(items) > args.show else '')

    rows = [
        ('Cells added', len(added), names([f'{name} ({new_cells[name][0]})' for name in added])),
        ('Cells removed', len(removed), names(removed)),
        ('Cells resized', len(resized), names(resized)),
        ('Cells moved', len(moved), names(moved)),
        ('Fillers', f'{fillers_old} to {fillers_new}', f'{filler_changes} taken out, put in or moved'),
        ('Nets added', len(new_nets), names(new_nets)),
        ('Nets removed', len(gone_nets), names(gone_nets)),
        ('Nets rerouted', len(rerouted), names(rerouted)),
        ('Power grid (special nets)', 'changed' if grid_changed else 'unchanged',
         f'{len(new["special"])} special nets, wires and vias compared'),
        ('M7 bands', 'changed' if old['bands'] != new['bands'] or intruders else 'unchanged',
         f'{len(new["bands"])} M7 blockages compared, {len(intruders)} M7 wire segments inside them'),
    ]
    print(f'eco footprint: {args.label_old} ({args.old}) to {args.label_new} ({args.new})')
    for label, count, detail in rows:
        print(f'  {label:26s} {count!s:>14s}  {detail}')
    if args.rst:
        with open(args.rst, 'w') as out:
            out.write(f'.. generated by eco/footprint.py from the routed DEFs of {args.label_old} and '
                      f'{args.label_new}\n\n')
            out.write('.. list-table::\n   :header-rows: 1\n\n   * - Change\n     - Count\n     - Names\n')
            for label, count, detail in rows:
                out.write(f'   * - {label}\n     - {count}\n     - {detail or "none"}\n')
    if faults:
        for fault in faults:
            print(f'eco footprint: FAIL ({fault})')
        sys.exit(1)
    print(f'eco footprint: PASS (the cells that the patch added and no other; power grid and M7 bands unchanged)')


if __name__ == '__main__':
    main()
