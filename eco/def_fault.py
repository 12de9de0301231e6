#!/usr/bin/env python3
"""Deliberate faults in copies of a routed DEF, for the ECO footprint's failing inputs:

- extra_cell.def: a buffer that no netlist patch added, placed in the core;
- grid_moved.def: the first wire of the first special net (the power grid) moved by one track;
- m7_in_band.def: an M7 wire inside the first M7 band, on the first routed signal net;
- m7_taper_in_band.def: the same wire with a taper, its second point written with '*'.

usage: def_fault.py DEF OUT_DIR
"""
import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split('usage: ')[1])
    source, out_dir = sys.argv[1:]
    text = open(source).read()
    faults = {}

    # a cell that the patch did not add
    count = re.search(r'^COMPONENTS (\d+) ;', text, re.M)
    first = re.search(r'^\s*- \S+ \S+ \+ (?:SOURCE \w+ \+ )?PLACED \( (-?\d+) (-?\d+) \) (\w+) ;', text[count.end():], re.M)
    if not count or not first:
        sys.exit('def fault: no COMPONENTS with a placed cell')
    line = f'\n    - fault_extra_buffer BUFx2_ASAP7_75t_R + PLACED ( {first.group(1)} {first.group(2)} ) {first.group(3)} ;'
    faults['extra_cell'] = (text[:count.start()] + f'COMPONENTS {int(count.group(1)) + 1} ;' + line
                            + text[count.end():])

    # a power strap moved
    special = text.index('\nSPECIALNETS ')
    wire = re.compile(r'\+ ROUTED (\w+) (\d+) (\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \)')
    match = wire.search(text, special)
    if not match:
        sys.exit('def fault: no special wire')
    moved = match.group(0).replace(f'( {match.group(4)} {match.group(5)} )',
                                   f'( {int(match.group(4)) + 72} {match.group(5)} )')
    faults['grid_moved'] = text[:match.start()] + moved + text[match.end():]

    # an M7 wire inside the first band
    band = re.search(r'- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    routed = re.search(r'\+ ROUTED (M\d) ', text[text.index('\nNETS '):])
    if not band or not routed:
        sys.exit('def fault: no M7 band or no routed net')
    x0, y0, x1, y1 = (int(value) for value in band.groups())
    xm, ym = (x0 + x1) // 2, (y0 + y1) // 2
    at = text.index('\nNETS ') + routed.start()
    faults['m7_in_band'] = text[:at] + f'+ ROUTED M7 ( {xm} {ym} ) ( {xm} {ym + 1000} )\n      NEW ' + \
        text[at + len('+ ROUTED '):]
    faults['m7_taper_in_band'] = text[:at] + f'+ ROUTED M7 TAPER ( {xm} {ym} ) ( * {ym + 1000} )\n      NEW ' + \
        text[at + len('+ ROUTED '):]

    os.makedirs(out_dir, exist_ok=True)
    for name, faulty in faults.items():
        if faulty == text:
            sys.exit(f'def fault: {name} left the DEF unchanged')
        with open(os.path.join(out_dir, name + '.def'), 'w') as out:
            out.write(faulty)
        print(f'def fault: wrote {name}.def')


if __name__ == '__main__':
    main()
