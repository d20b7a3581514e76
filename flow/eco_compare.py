#!/usr/bin/env python3
# ==========================================================================
# eco_compare.py : cells and wires that an ECO changed
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    cells = {}
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    for entry in components.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if match:
            place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', match.group(3))
            cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    nets = {}
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    for entry in re.split(r';\s*\n', section.group(1)):
        match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        body = match.group(2)
        pins = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body.split('+')[0])))
        wires = body[body.index('+ ROUTED'):] if '+ ROUTED' in body else ''
        wires = re.sub(r'\+\s+USE\s+\S+', '', wires)
        nets[match.group(1)] = (pins, ' '.join(wires.split()))
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--fill', default='sg13g2_fill_')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    def is_fill(cells, name):
        return cells[name][0].startswith(args.fill)

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    moved = sorted(name for name in start_cells if name in final_cells and start_cells[name] != final_cells[name])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    repinned = sorted(name for name in start_nets if name in final_nets and start_nets[name][0] != final_nets[name][0])
    redrawn = sorted(name for name in start_nets if name in final_nets and start_nets[name][0] == final_nets[name][0]
                     and start_nets[name][1] != final_nets[name][1])

    lines = [
        f'{"cells added":<34}{len([n for n in added if not is_fill(final_cells, n)]):>6}   fill {len([n for n in added if is_fill(final_cells, n)])}',
        f'{"cells removed":<34}{len([n for n in removed if not is_fill(start_cells, n)]):>6}   fill {len([n for n in removed if is_fill(start_cells, n)])}',
        f'{"cells moved or resized":<34}{len(moved):>6}',
        f'{"nets added":<34}{len(new_nets):>6}',
        f'{"nets removed":<34}{len(gone_nets):>6}',
        f'{"nets with changed pins":<34}{len(repinned):>6}',
        f'{"other nets with changed wires":<34}{len(redrawn):>6}',
        '',
    ]
    lines += [f'added    {name} {final_cells[name][0]}' for name in added if not is_fill(final_cells, name)]
    lines += [f'removed  {name} {start_cells[name][0]}' for name in removed if not is_fill(start_cells, name)]
    lines += [f'moved    {name}' for name in moved]
    lines += [f'net added    {name}' for name in new_nets]
    lines += [f'net removed  {name}' for name in gone_nets]
    lines += [f'net repinned {name}' for name in repinned]
    lines += [f'net redrawn  {name}' for name in redrawn]
    Path(args.out).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[:8]))
    if moved:
        sys.exit(f'eco_compare.py: {len(moved)} cells of the start moved')


if __name__ == '__main__':
    main()
