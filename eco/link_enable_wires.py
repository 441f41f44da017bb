#!/usr/bin/env python3
"""Write the NETS section of the scratch route's DEF as a DEF of its own.

link_enable_route.py leaves only the changed nets as regular nets, so the NETS section of its DEF holds
their wiring and nothing else. Stops, writing nothing, unless that section names every changed net
exactly once and no other net.

Usage: link_enable_wires.py ROUTED.def CHANGED_NETS.txt OUT.def
"""
import sys


def main(routed_path, changed_path, out_path):
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    header = []
    body = []
    names = []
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
            names.append(stripped.split()[1])
        body.append(line.rstrip('\n'))
    if not in_nets:
        sys.exit(f'{routed_path}: no NETS section')
    if sorted(names) != sorted(changed) or len(set(names)) != len(names):
        missing = sorted(set(changed) - set(names))
        extra = sorted(set(names) - set(changed))
        sys.exit(f'{routed_path}: NETS does not match {changed_path}: missing {missing[:5]}, extra {extra[:5]}')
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
