#!/usr/bin/env python3
"""Count the violations of a spliced ECO route pass that touch the pass.

Reads the second report of the router's rule check of the spliced route (link_enable_check.tcl: each
violation of the tiles that touches the route, checked again in its own box), the routed nets and the
new cells. A violation touches the route when it names one of its nets or a new cell; the boxes also
hold what stands beside them, where release 1.0 is unchanged. A violation found in two overlapping
boxes counts once. Prints the count by rule and exits with 1 while one is left, with 2 on a report it
cannot read.

With HELD_OUT, an existing file, also adds the other nets named in those violations (held nets,
supplies aside) to it, for the next pass to route again. The router's own report of its last iteration reads the same.

Usage: link_enable_touch.py CHECK.rpt ROUTED_NETS.txt NEW_CELLS.txt [HELD_OUT.txt]
"""
import collections
import re
import sys


def names(path):
    return set(line.split()[0] for line in open(path) if line.strip())


def main(check_path, routed_path, cells_path, held_path=None):
    routed = names(routed_path)
    cells = names(cells_path)
    counts = collections.Counter()
    seen = set()
    held = set()
    try:
        text = open(check_path).read()
    except OSError as error:
        print(f'{check_path}: {error}')
        return 2
    entries = text.split('violation type: ')
    if entries[0].strip():
        print(f'{check_path}: unparsed text before the first violation')
        return 2
    for entry in entries[1:]:
        rule = entry.split('\n', 1)[0].strip()
        sources = re.search(r'srcs: (.*)', entry)
        if not rule or sources is None or 'bbox = ' not in entry:
            print(f'{check_path}: unparsed violation: {entry[:120]!r}')
            return 2
        items = sources.group(1).split()
        nets = {item[4:] for item in items if item.startswith('net:')}
        insts = {item[5:] for item in items if item.startswith('inst:')}
        key = (rule, sources.group(1).strip(), entry.split('bbox = ', 1)[1].strip())
        if (nets & routed or insts & cells) and key not in seen:
            seen.add(key)
            counts[rule] += 1
            held |= {net for net in nets - routed if net not in ('VDD', 'VSS')}
    total = sum(counts.values())
    if held_path:
        held |= names(held_path)
        with open(held_path, 'w') as out:
            out.write(''.join(f'{name}\n' for name in sorted(held)))
    detail = ', '.join(f'{rule} {count}' for rule, count in counts.most_common())
    print(f'ECO check: {total} violations touch the route' + (f' ({detail})' if total else ''))
    return 1 if total else 0


if __name__ == '__main__':
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
