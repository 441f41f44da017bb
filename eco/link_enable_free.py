#!/usr/bin/env python3
"""List the held nets that a route round of the link-enable ECO must route again.

Reads the rule check of the spliced round (link_enable_check.tcl), the round's routed nets and the new
cells, and the router's own list of held nets in its violations. A violation counts when it touches a
routed net or a new cell; every other net named in it is held and goes to the next round. Writes the
union of the nets already freed and the new ones, prints how many violations counted, and exits
with 1 while a held net is left to free.

Usage: link_enable_free.py CHECK.rpt REROUTED.txt NEW_CELLS.txt ROUTER_NAMED.txt FREED.txt OUT.txt
"""
import re
import sys


def names(path):
    return set(line.split()[0] for line in open(path) if line.strip()) if path else set()


def main(check_path, rerouted_path, cells_path, named_path, freed_path, out_path):
    rerouted = names(rerouted_path)
    cells = names(cells_path)
    counted = 0
    held = set()
    text = open(check_path).read()
    for sources in re.findall(r'srcs: (.*)', text):
        items = sources.split()
        nets = [item[4:] for item in items if item.startswith('net:')]
        insts = [item[5:] for item in items if item.startswith('inst:')]
        if not (set(nets) & rerouted or set(insts) & cells):
            continue
        counted += 1
        held |= set(net for net in nets if net not in rerouted and net not in ('VDD', 'VSS'))
    freed = names(freed_path) | names(named_path) | held
    with open(out_path, 'w') as out:
        out.write(''.join(f'{name}\n' for name in sorted(freed)))
    print(f'ECO free: {counted} violations touch the round, {len(held)} held nets in them, '
          f'{len(freed)} nets to free in the next round')
    return len(held)


if __name__ == '__main__':
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    sys.exit(1 if main(*sys.argv[1:]) else 0)
