#!/usr/bin/env python3
# =============================================================================
# framing_report.py   Own figures of the metal-only framing ECO
# =============================================================================
"""Compares the routed DEF of a metal-only ECO with its start: spare cells
used and left, nets rerouted, wire added and removed by layer, and antenna
repairs. Fails if the DEF holds a cell that the start lacks, or the reverse."""

import argparse
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
SPARE = re.compile(r'^(spare_.+)_(flop\d|nand\d|nor\d|andor|xor|mux|inv\d|buffer|diode\d|tie\d)$')


def read_def(path):
    """Components with their master, and nets with pins and routing text."""
    comps, nets, units = {}, {}, 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                section = 'comp'
                continue
            if line.startswith('END COMPONENTS'):
                section = None
                continue
            if line.startswith('NETS'):
                section = 'nets'
                continue
            if line.startswith('END NETS'):
                break
            if section == 'comp' and line.lstrip().startswith('- '):
                fields = line.split()
                comps[fields[1].replace('\\', '')] = fields[2]
            elif section == 'nets':
                stripped = line.strip()
                if stripped.startswith('- '):
                    name = stripped.split()[1].replace('\\', '')
                    current = {'pins': re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', stripped), 'route': []}
                    nets[name] = current
                elif current is not None:
                    current['route'].append(stripped)
    return comps, nets, units


def wire_by_layer(route_lines, units):
    """Length of the wire segments of one net, by layer, in um."""
    lengths = Counter()
    for line in route_lines:
        match = re.match(r'^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$', line)
        if not match or 'RECT' in match.group(2):
            continue
        layer, rest = match.groups()
        points = POINT.findall(rest)
        if len(points) < 2:
            continue
        x0, y0 = int(points[0][0]), int(points[0][1])
        for px, py in points[1:]:
            x1 = x0 if px == '*' else int(px)
            y1 = y0 if py == '*' else int(py)
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
            x0, y0 = x1, y1
    return lengths


def spare_use(comps, nets):
    """Spare instances on nets other than their cluster's ties. A flip-flop
    counts as used once its D leaves the tie, since its clock, reset and scan
    pins are connected from the start."""
    used = set()
    for name, net in nets.items():
        if re.match(r'^spare_.+_tie\d_low$', name):
            continue
        for inst, pin in net['pins']:
            inst = inst.replace('\\', '')
            match = SPARE.match(inst)
            if not match or match.group(2).startswith('tie'):
                continue
            if match.group(2).startswith('flop') and pin != 'D':
                continue
            if pin in ('Y', 'X') and len(net['pins']) < 2:
                continue
            used.add(inst)
    spares = {name: master for name, master in comps.items() if SPARE.match(name)}
    return spares, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='routed DEF before the change')
    parser.add_argument('final', help='routed DEF after the change')
    parser.add_argument('--route-log', help="the route stage's log, for the router's antenna repairs")
    args = parser.parse_args()

    start_comps, start_nets, units = read_def(args.start)
    final_comps, final_nets, _ = read_def(args.final)
    faults = []

    # Cells
    if set(start_comps) != set(final_comps):
        added = sorted(set(final_comps) - set(start_comps))
        removed = sorted(set(start_comps) - set(final_comps))
        faults.append(f'cells added {len(added)} {added[:5]}, removed {len(removed)} {removed[:5]}')
    resized = [n for n in start_comps if n in final_comps and start_comps[n] != final_comps[n]]
    if resized:
        faults.append(f'cells resized {len(resized)} {resized[:5]}')

    # Spare cells
    spares, used = spare_use(final_comps, final_nets)
    kind = lambda name: SPARE.match(name).group(2).rstrip('0123456789')
    cluster = lambda name: SPARE.match(name).group(1)
    print(f'spare cells: {len(used)} used of {len(spares)}, {len(spares) - len(used)} left')
    by_type = Counter(kind(n) for n in used)
    left_type = Counter(kind(n) for n in spares if n not in used)
    for cell_kind in sorted(set(kind(n) for n in spares)):
        print(f'  {cell_kind:8s} used {by_type[cell_kind]:3d}  left {left_type[cell_kind]:4d}')
    by_cluster = defaultdict(list)
    for name in sorted(used):
        by_cluster[cluster(name)].append(name[len(cluster(name)) + 1:])
    for name, cells in sorted(by_cluster.items()):
        print(f'  {name:22s} {len(cells):2d}  {" ".join(cells)}')

    # Nets
    changed = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name)
        after = final_nets.get(name)
        if before is None or after is None or before['route'] != after['route'] \
                or sorted(before['pins']) != sorted(after['pins']):
            changed.append(name)
    renamed = [n for n in changed if n not in start_nets]
    print(f'nets rerouted: {len(changed)} ({len(renamed)} new or renamed)')
    added, removed = Counter(), Counter()
    for name in changed:
        before = wire_by_layer(start_nets[name]['route'], units) if name in start_nets else Counter()
        after = wire_by_layer(final_nets[name]['route'], units) if name in final_nets else Counter()
        for layer in set(before) | set(after):
            delta = after[layer] - before[layer]
            if delta > 0:
                added[layer] += delta
            else:
                removed[layer] -= delta
    print('wire by layer (um):   added   removed')
    for layer in sorted(set(added) | set(removed)):
        print(f'  {layer:10s} {added[layer]:10.1f} {removed[layer]:9.1f}')
    print(f'  {"total":10s} {sum(added.values()):10.1f} {sum(removed.values()):9.1f}')

    # Antenna repairs
    diodes = sorted(n for n in used if kind(n) == 'diode')
    print(f'antenna repairs: {len(diodes)} spare diodes connected {" ".join(diodes)}'.rstrip())
    if args.route_log:
        jumpers = 0
        with open(args.route_log) as handle:
            for line in handle:
                match = re.search(r'Inserted (\d+) jumpers for (\d+) nets', line)
                if match:
                    jumpers += int(match.group(1))
        print(f'antenna repairs: {jumpers} layer changes (jumpers) by the router')

    for fault in faults:
        print(f'FAULT {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
