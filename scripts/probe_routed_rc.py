#!/usr/bin/env python3
"""Routed resistance and capacitance per um of routed wire, by net length.

Reads a routed DEF (the wire paths of each net) and the SPEF extracted from it (each net's summed resistors
and its ground and coupling capacitance), and prints the median ohms and fF per um of routed length for nets
of 20 to 50, 50 to 100, 100 to 200, 200 to 400 and over 400 um. With --nets FILE only the nets named in the
file (one a line) count, for example the nets that a closure round routed again. The closure repairs
estimate the nets they change on the layer file's signal values (32.3 ohm and 0.173 fF per um); this gives
what the router made of such nets.

    python3 scripts/probe_routed_rc.py ROUTED.def ROUTED.spef [--nets FILE] [--show NET ...]

It stops with an error when the DEF has no NETS section, the SPEF no name map or nets, or no net is matched.
"""
import argparse
import statistics
import sys

CLASSES = ((20, 50), (50, 100), (100, 200), (200, 400), (400, None))


def path_length(tokens):
    """Summed length in DEF units of the wire paths in one net's routing tokens."""
    layer = None
    prev = None
    total = 0
    i = 0
    while i < len(tokens):
        tok = tokens[i]
        if tok in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
            layer = tokens[i + 1]
            prev = None
            i += 2
            continue
        if tok in ('RECT', 'VIRTUAL', 'MASK'):
            # A patch rectangle or a virtual point is no wire of the path
            if i + 1 < len(tokens) and tokens[i + 1] == '(':
                i = tokens.index(')', i + 1) + 1
            else:
                i += 2
            continue
        if tok == '(' and layer is not None:
            end = tokens.index(')', i)
            x, y = tokens[i + 1], tokens[i + 2]
            if prev is None:
                prev = (int(x), int(y))
            else:
                x2 = prev[0] if x == '*' else int(x)
                y2 = prev[1] if y == '*' else int(y)
                total += abs(x2 - prev[0]) + abs(y2 - prev[1])
                prev = (x2, y2)
            i = end + 1
            continue
        i += 1
    return total


def read_def(name):
    units = None
    lengths = {}
    with open(name) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('NETS '):
                break
        else:
            sys.exit(f'{name}: no NETS section')
        if units is None:
            sys.exit(f'{name}: no UNITS DISTANCE MICRONS line')
        net = None
        tokens = []
        for line in stream:
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                parts = text.split()
                net = parts[1]
                tokens = parts[2:]
            elif net is not None:
                tokens += text.split()
            if net is not None and text.endswith(';'):
                lengths[net.replace('\\', '')] = path_length(tokens) / units
                net = None
        else:
            sys.exit(f'{name}: NETS section without its end')
    return lengths


def read_spef(name):
    names = {}
    nets = {}
    section = None
    in_map = False
    with open(name) as stream:
        for line in stream:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*PORTS') or line.startswith('*D_NET'):
                    in_map = False
                else:
                    parts = line.split()
                    if len(parts) == 2:
                        names[parts[0]] = parts[1]
                    continue
            if line.startswith('*D_NET'):
                net = names.get(line.split()[1], line.split()[1]).replace('\\', '')
                ohms = 0.0
                farads = 0.0
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*CONN'):
                section = None
            elif line.startswith('*END'):
                nets[net] = (ohms, farads)
                section = None
            elif section == 'res':
                parts = line.split()
                if len(parts) == 4:
                    ohms += float(parts[3])
            elif section == 'cap':
                parts = line.split()
                if len(parts) in (3, 4):
                    farads += float(parts[-1])
    if not names or not nets:
        sys.exit(f'{name}: no name map or no nets')
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('spef_file')
    parser.add_argument('--nets')
    parser.add_argument('--show', nargs='*', default=[])
    args = parser.parse_args()
    lengths = read_def(args.def_file)
    extracted = read_spef(args.spef_file)
    only = None
    if args.nets:
        with open(args.nets) as stream:
            only = {line.strip().replace('\\', '') for line in stream if line.strip()}
    rows = []
    for net, length in lengths.items():
        if only is not None and net not in only:
            continue
        if length >= CLASSES[0][0] and net in extracted:
            ohms, farads = extracted[net]
            # The SPEF's capacitance is in pF (C_UNIT 1 PF in the flow's extraction)
            rows.append((length, ohms / length, farads * 1000 / length))
    if not rows:
        sys.exit('no routed net of 20 um or more was matched in both files')
    print(f'nets of 20 um or more: {len(rows)}')
    print('length um     nets  ohm/um median  fF/um median')
    for low, high in CLASSES:
        chosen = [row for row in rows if row[0] >= low and (high is None or row[0] < high)]
        label = f'{low} to {high}' if high else f'{low} and over'
        if chosen:
            print(f'{label:<12} {len(chosen):6d} {statistics.median(r[1] for r in chosen):14.1f}'
                  f' {statistics.median(r[2] for r in chosen):13.3f}')
        else:
            print(f'{label:<12} {0:6d} {"-":>14} {"-":>13}')
    for net in args.show:
        key = net.replace('\\', '')
        if key not in lengths or key not in extracted:
            sys.exit(f'{net}: not in both files')
        ohms, farads = extracted[key]
        print(f'{net}: {lengths[key]:.1f} um, {ohms:.0f} ohm, {farads * 1000:.1f} fF')


if __name__ == '__main__':
    main()
