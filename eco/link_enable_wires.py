#!/usr/bin/env python3
"""Write the NETS section of the scratch route's DEF as a DEF of its own.

link_enable_route.py leaves only the rerouted nets as regular nets with wires, so the NETS section of
its DEF holds their wiring, besides nets that had no wire in release 1.0 either (single-pin nets), which
are left out. Stops, writing nothing, unless that section names every rerouted net exactly once and
every other net in it is without wiring.

Usage: link_enable_wires.py ROUTED.def CHANGED_NETS.txt OUT.def
"""
import sys


def main(routed_path, changed_path, out_path):
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    wanted = set(changed)
    header = []
    body = []
    names = []
    current = None
    in_nets = False
    for line in open(routed_path):
        if not in_nets:
            if line.startswith(('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'UNITS')):
                header.append(line.rstrip('\n'))
            if line.startswith('NETS '):
                in_nets = True
            continue
        if line.startswith('END NETS'):
            break
        stripped = line.strip()
        if stripped.startswith('- '):
            current = stripped.split()[1]
            if current in wanted:
                names.append(current)
        if current in wanted:
            body.append(line.rstrip('\n'))
        elif 'ROUTED' in line or 'FIXED' in line or 'COVER' in line:
            sys.exit(f'{routed_path}: net {current} has wiring but is not in {changed_path}')
    if not in_nets:
        sys.exit(f'{routed_path}: no NETS section')
    if sorted(names) != sorted(changed) or len(set(names)) != len(names):
        missing = sorted(wanted - set(names))
        sys.exit(f'{routed_path}: NETS misses {len(missing)} nets of {changed_path}, first {missing[:5]}')
    with open(out_path, 'w') as out:
        out.write('\n'.join(header) + '\n')
        out.write(f'NETS {len(names)} ;\n')
        out.write('\n'.join(body) + '\n')
        out.write('END NETS\nEND DESIGN\n')
    print(f'{out_path}: {len(names)} nets')


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
