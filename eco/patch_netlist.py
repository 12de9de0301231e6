#!/usr/bin/env python3
"""Functional ECO of a gate netlist: a flag register's term gains a mask.

Release 1.3 changes one rule of the estimator (Lamoille-PDAF specification, section ECO): the search-edge flag
of a record is set when the minimum lies at the edge of the search range *and the curve is not flat*. In the
RTL that is

    record.flags.search_edge <= at_edge && !flat;      (was: <= at_edge)

In a netlist of release 1.2 the flag register (``record[4]``) takes ``at_edge`` through one gate of its data
cone. This script finds the three registers by their RTL names, finds that gate's input pin, and puts one
AND gate in front of it:

    at_edge ----+                                    at_edge --+
                |                                              AND --- eco net ---+
    (gate of the flag's data cone).PIN        becomes   !flat -+                  |
                                                       (gate of the flag's data cone).PIN

``!flat`` is the flat register's inverted output, which the kit's flip-flops give. Every other line of the
netlist stays as it was, so that a diff of the two netlists shows the whole change. The same script patches
the synthesized and the routed netlist of release 1.2, whose names agree. It stops, naming the reason, when a
register is missing or ambiguous, when the term enters the flag's cone at more or fewer than one pin, when that
pin's gate drives anything but the flag, or when the polarities are not those that one AND gate serves.

usage: patch_netlist.py NETLIST PATCHED [--flag RTL_NAME] [--term RTL_NAME] [--mask RTL_NAME] [--cell CELL]
                      [--name NAME] [--report FILE]
"""
import argparse
import re
import sys

# output pins of the kit's cells, and what each gives of the register's state
REGISTER_OUTPUTS = {'Q': False, 'QN': True}   # pin: inverted
CELL_OUTPUTS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK'}
# cells that only pass a signal on (buffers) or invert it, by the start of their name
PASSING = (('BUF', False), ('HB', False), ('INV', True))


class EcoError(Exception):
    pass


def parse(text):
    """The netlist's instances: name -> (cell, {pin: net}, start, end of the statement in the text)."""
    instances = {}
    body_start = text.index(';', text.index('module ')) + 1
    statement = re.compile(r'\s*((?:\\\S+|[\w$]+))\s+((?:\\\S+|[\w$\[\]]+))\s*\((.*?)\);', re.S)
    position = body_start
    declaration = re.compile(r'\s*(input|output|inout|wire|assign)\b[^;]*;', re.S)
    while True:
        match = declaration.match(text, position)
        if match:
            if match.group(1) == 'assign':
                raise EcoError('the netlist has assign statements, which this script does not follow')
            position = match.end()
            continue
        if re.match(r'\s*endmodule', text[position:position + 40]):
            break
        match = statement.match(text, position)
        if not match:
            raise EcoError(f'unparsed text at character {position}: {text[position:position + 80]!r}')
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)', pins):
            connections[pin] = net.strip()
        instances[name] = (cell, connections, match.start(), match.end())
        position = match.end()
    return instances


def reference(net):
    """A net as written in a pin connection: an escaped name ends at whitespace."""
    return net + ' ' if net.startswith('\\') else net


def rtl_name(instance):
    return instance[1:] if instance.startswith('\\') else instance


def find_register(instances, name):
    """The one flip-flop that synthesis made of the RTL register NAME (its instance is NAME$_...)."""
    found = [inst for inst, (cell, pins, _, _) in instances.items()
             if rtl_name(inst).startswith(name + '$') and any(pin in pins for pin in REGISTER_OUTPUTS)
             and 'CLK' in pins]
    if len(found) != 1:
        raise EcoError(f'register {name}: {len(found)} flip-flops match, one is needed')
    inst = found[0]
    pins = instances[inst][1]
    outputs = [pin for pin in REGISTER_OUTPUTS if pin in pins]
    if len(outputs) != 1:
        raise EcoError(f'register {name}: outputs {outputs}, one is needed')
    return inst, pins[outputs[0]], REGISTER_OUTPUTS[outputs[0]]


def passing(cell):
    for prefix, inverts in PASSING:
        if cell.startswith(prefix):
            return inverts
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('netlist')
    parser.add_argument('patched')
    parser.add_argument('--flag', default='u_statistics.u_estimator.record[4]',
                        help='RTL name of the flag register (record bit 4, the search-edge flag)')
    parser.add_argument('--term', default='u_statistics.u_estimator.at_edge',
                        help='RTL name of the register whose value the flag takes')
    parser.add_argument('--mask', default='u_statistics.u_estimator.flat',
                        help='RTL name of the register whose value now clears the term')
    parser.add_argument('--cell', default='AND2x2_ASAP7_75t_R', help='the AND gate')
    parser.add_argument('--name', default='eco_search_edge',
                        help='name of the new instance; its output net is NAME_net, since a netlist reader may not '
                        'take a cell and a net of one name')
    parser.add_argument('--report', help='file for the report, besides standard output')
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = parse(text)
    net_name = args.name + '_net'
    for name in (args.name, net_name):
        if name in instances or re.search(r'\b' + re.escape(name) + r'\b', text):
            raise EcoError(f'{name} is in the netlist already: patched twice?')

    drivers = {}
    loads = {}
    for inst, (cell, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if pin in CELL_OUTPUTS:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    flag, _, _ = find_register(instances, args.flag)
    term, term_net, term_inverted = find_register(instances, args.term)
    mask, mask_net, mask_inverted = find_register(instances, args.mask)

    # the flag's data cone: combinational cells from its D pin back to registers and ports
    cone = set()
    pending = [instances[flag][1]['D']]
    while pending:
        net = pending.pop()
        driver = drivers.get(net)
        if driver is None or driver[0] in cone:
            continue
        inst = driver[0]
        cell, pins, _, _ = instances[inst]
        if 'CLK' in pins:
            continue
        cone.add(inst)
        pending.extend(net for pin, net in pins.items() if pin not in CELL_OUTPUTS)

    # nets that carry the term, through buffers and inverters, with their polarity
    carriers = {term_net: term_inverted}
    pending = [term_net]
    while pending:
        net = pending.pop()
        for inst, pin in loads.get(net, []):
            cell, pins, _, _ = instances[inst]
            inverts = passing(cell)
            if inverts is None or 'Y' not in pins:
                continue
            out = pins['Y']
            if out not in carriers:
                carriers[out] = carriers[net] ^ inverts
                pending.append(out)

    # the pins of logic gates in the cone that read the term
    entries = [(inst, pin, net) for net in carriers for inst, pin in loads.get(net, [])
               if inst in cone and passing(instances[inst][0]) is None]
    if len(entries) != 1:
        raise EcoError(f'the term enters the flag\'s data cone at {len(entries)} gate pins: {entries}')
    gate, gate_pin, gate_net = entries[0]
    gate_cell, gate_pins, gate_start, gate_end = instances[gate]

    # the gate must serve the flag alone, so that nothing else sees the mask
    outputs = [net for pin, net in gate_pins.items() if pin in CELL_OUTPUTS]
    reached = set()
    pending = list(outputs)
    while pending:
        net = pending.pop()
        for inst, pin in loads.get(net, []):
            if inst == flag:
                continue
            if inst not in cone:
                raise EcoError(f'gate {gate} also drives {inst}.{pin}, outside the flag\'s cone')
            if inst not in reached:
                reached.add(inst)
                pending.extend(n for p, n in instances[inst][1].items() if p in CELL_OUTPUTS)

    # one AND gate serves where the pin sees the term and the mask register gives its complement
    if carriers[gate_net]:
        raise EcoError(f'{gate}.{gate_pin} reads the complement of the term; one AND gate does not serve')
    if not mask_inverted:
        raise EcoError(f'the mask register {mask} gives no complement; one AND gate does not serve')

    statement = text[gate_start:gate_end]
    pin_pattern = re.compile(r'\.' + gate_pin + r'\s*\(\s*' + re.escape(gate_net) + r'\s*\)')
    if len(pin_pattern.findall(statement)) != 1:
        raise EcoError(f'pin {gate_pin} of {gate} not found once in its statement')
    statement = pin_pattern.sub(f'.{gate_pin}({net_name})', statement)
    new_cell = (f'\n {args.cell} {args.name} (.A({reference(gate_net)}),\n    .B({reference(mask_net)}),\n'
                f'    .Y({net_name}));')
    patched = text[:gate_start] + statement + new_cell + text[gate_end:]
    # the new net's declaration follows the last wire declaration
    last_wire = list(re.finditer(r'\n\s*wire\b[^;]*;', patched[:gate_start]))
    if not last_wire:
        raise EcoError('no wire declaration to follow')
    at = last_wire[-1].end()
    patched = patched[:at] + f'\n  wire {net_name};' + patched[at:]
    with open(args.patched, 'w') as out:
        out.write(patched)

    lines = [
        f'eco netlist: {args.netlist} -> {args.patched}',
        f'  flag register  {rtl_name(flag)}',
        f'  term register  {rtl_name(term)}, output net {term_net} ({"inverted" if term_inverted else "true"})',
        f'  mask register  {rtl_name(mask)}, output net {mask_net} ({"inverted" if mask_inverted else "true"})',
        f'  flag data cone {len(cone)} cells; the term enters at {rtl_name(gate)} ({gate_cell}) pin {gate_pin},'
        f' net {gate_net}',
        f'  added          {args.cell} {args.name} (A {gate_net}, B {mask_net}, Y {net_name}); '
        f'{rtl_name(gate)}.{gate_pin} now reads {net_name}',
        f'  cells          {len(instances)} before, {len(instances) + 1} after',
    ]
    report = '\n'.join(lines) + '\n'
    sys.stdout.write(report)
    if args.report:
        with open(args.report, 'w') as out:
            out.write(report)


if __name__ == '__main__':
    try:
        main()
    except EcoError as error:
        print(f'eco netlist: FAIL ({error})', file=sys.stderr)
        sys.exit(1)
