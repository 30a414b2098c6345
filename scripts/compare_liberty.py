#!/usr/bin/env python3
# =============================================================================
# compare_liberty.py  Arc by arc difference of two block timing models
# =============================================================================
"""Prints the largest change of every timing arc and pin capacitance between
two Liberty models of the same block, largest first. A table whose index
grid changed is interpolated onto the first model's grid, inside the second
grid's range. Fails if an arc or a pin exists in one model only, or if a
table cannot be read."""

import argparse
import re
import statistics
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

ARC_KINDS = {
    'setup':           ('setup_rising', ('rise_constraint', 'fall_constraint')),
    'hold':            ('hold_rising', ('rise_constraint', 'fall_constraint')),
    'clock to output': ('rising_edge', ('cell_rise', 'cell_fall')),
    'transition':      ('rising_edge', ('rise_transition', 'fall_transition')),
}

PIN_GROUPS = [
    ('core inputs',           r'core\d+_',           'setup'),
    ('core inputs',           r'core\d+_',           'hold'),
    ('core outputs',          r'core\d+_',           'clock to output'),
    ('mem inputs',            r'mem_',               'setup'),
    ('mem inputs',            r'mem_',               'hold'),
    ('mem outputs',           r'mem_',               'clock to output'),
    ('mem outputs',           r'mem_',               'transition'),
    ('axi inputs',            r'axi_',               'setup'),
    ('axi inputs',            r'axi_',               'hold'),
    ('axi outputs, irq_err',  r'axi_|irq_err$',      'clock to output'),
    ('axi outputs, irq_err',  r'axi_|irq_err$',      'transition'),
    ('scan_in',               r'scan_in\[',          'setup'),
    ('scan_in',               r'scan_in\[',          'hold'),
    ('scan_out',              r'scan_out\[',         'clock to output'),
    ('rst_core_n, rst_axi_n', r'rst_(core|axi)_n$',  'setup'),
]


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse(path):
    """Returns {(pin, related, type, table): [values]} and {pin: capacitance}."""
    words = tokens(open(path).read())
    arcs, caps, templates = {}, {}, {}
    stack = []
    attrs = [{}]
    i = 0
    while i < len(words):
        word = words[i]
        if i + 1 < len(words) and words[i + 1] == '(':
            end = words.index(')', i)
            args = [w.strip('"') for w in words[i + 2:end] if w != ',']
            if end + 1 < len(words) and words[end + 1] == '{':
                stack.append((word, args[0] if args else ''))
                attrs.append({})
                i = end + 2
                continue
            if word.startswith('index_') and stack:
                attrs[-1][word] = tuple(float(v) for a in args for v in a.split(',') if v.strip())
                if stack[-1][0] == 'lu_table_template':
                    templates.setdefault(stack[-1][1], {})[word] = attrs[-1][word]
            if word == 'values':
                values = [float(v) for a in args for v in a.split(',') if v.strip()]
                grid = dict(templates.get(stack[-1][1], {}))
                grid.update({k: v for k, v in attrs[-1].items() if k.startswith('index_')})
                values = (tuple(sorted(grid.items())), values)
                pins = [name for kind, name in stack if kind == 'pin']
                timing = attrs[-2] if len(stack) >= 2 and stack[-2][0] == 'timing' else None
                if not pins or timing is None:
                    raise ValueError(f'{path}: a table outside a pin arc')
                key = (pins[-1], timing.get('related_pin', ''), timing.get('timing_type', ''),
                       stack[-1][0])
                if key in arcs:
                    key = key + (len([k for k in arcs if k[:4] == key]),)
                arcs[key] = values
            i = end + 1
            continue
        if word == '}':
            kind, name = stack.pop()
            attrs.pop()
            i += 1
            continue
        if i + 2 < len(words) and words[i + 1] == ':':
            value = words[i + 2].strip('"')
            attrs[-1][word] = value
            if word == 'capacitance' and stack and stack[-1][0] == 'pin':
                caps[stack[-1][1]] = float(value)
            i += 3
            continue
        i += 1
    return arcs, caps


def lookup(grid, values, point):
    """Linear (1-D) or bilinear (2-D) value of a table at a point."""
    axes = [grid[name] for name in ('index_1', 'index_2') if name in grid]
    spans = []
    for axis, x in zip(axes, point):
        j = max(0, min(len(axis) - 2, sum(1 for v in axis if v <= x) - 1))
        t = (x - axis[j]) / (axis[j + 1] - axis[j]) if len(axis) > 1 else 0.0
        spans.append((j, t))
    if len(axes) == 1:
        (j, t), = spans
        return values[j] * (1 - t) + values[min(j + 1, len(values) - 1)] * t
    (i, u), (j, t) = spans
    width = len(axes[1])
    corner = lambda r, c: values[r * width + c]
    return ((1 - u) * ((1 - t) * corner(i, j) + t * corner(i, j + 1))
            + u * ((1 - t) * corner(i + 1, j) + t * corner(i + 1, j + 1)))


def regridded_delta(grid_a, a, grid_b, b):
    """Largest change at the first grid's points inside the second's range."""
    grid_a, grid_b = dict(grid_a), dict(grid_b)
    names = [name for name in ('index_1', 'index_2') if name in grid_a]
    if names != [name for name in ('index_1', 'index_2') if name in grid_b]:
        return None
    points = [()]
    for name in names:
        low, high = min(grid_b[name]), max(grid_b[name])
        points = [p + (x,) for p in points for x in grid_a[name] if low <= x <= high]
    deltas = []
    for point in points:
        index = 0
        for name, x in zip(names, point):
            index = index * len(grid_a[name]) + grid_a[name].index(x)
        deltas.append(lookup(grid_b, b, point) - a[index])
    return max(deltas, key=abs) if deltas else None


def print_groups(changes, arcs_a, arcs_b):
    """Change by pin group, of the reset arcs and of the clocks."""
    print('changes by pin group (ns):')
    print(f'  {"pins":<22} {"arcs":<16} {"count":>5} {"median":>8} {"largest":>8}  at')
    for name, pattern, arc in PIN_GROUPS:
        kind, tables = ARC_KINDS[arc]
        group = [(delta, key) for _, delta, key in changes
                 if re.match(pattern, key[0]) and key[2] == kind and key[3] in tables]
        if not group:
            print(f'  {name:<22} {arc:<16} {0:>5}')
            continue
        median = statistics.median(delta for delta, _ in group)
        largest, key = max(group, key=lambda item: abs(item[0]))
        print(f'  {name:<22} {arc:<16} {len(group):>5} {median:+8.4f} {largest:+8.4f}'
              f'  {key[0]} from {key[1]}')

    print('reset arcs (ns):')
    for _, delta, key in sorted(changes, key=lambda change: change[2]):
        if re.match(r'rst_', key[0]):
            pin, related, kind, table = key[:4]
            print(f'  {delta:+.4f}  {pin:<24} {kind:<22} {table:<16} from {related}')

    # minimum_period is a scalar arc per edge, the larger edge counts
    print('clocks (ns):')
    for clock in sorted({key[0] for key in arcs_a if key[2] == 'minimum_period'}):
        tree = [delta for _, delta, key in changes
                if key[0] == clock and key[2].endswith('clock_tree_path')]
        periods = [key for key in arcs_a
                   if key[0] == clock and key[2] == 'minimum_period' and key in arcs_b]
        if not periods:
            continue
        before = max(max(arcs_a[key][1]) for key in periods)
        after = max(max(arcs_b[key][1]) for key in periods)
        line = f'  {clock:<10} minimum period {before:.4f} -> {after:.4f}'
        if tree:
            line += f', clock tree paths {min(tree):+.4f} to {max(tree):+.4f}'
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--top', type=int, default=10)
    parser.add_argument('--groups', action='store_true',
                        help='also print the change by pin group, of the reset arcs and of the clocks')
    args = parser.parse_args()
    try:
        arcs_a, caps_a = parse(args.before)
        arcs_b, caps_b = parse(args.after)
    except (ValueError, IndexError) as error:
        print(f'compare_liberty: FAIL, {error}')
        return 1
    if not arcs_a or not arcs_b:
        print('compare_liberty: FAIL, no timing table read')
        return 1
    faults = 0
    for key in sorted(set(arcs_a) ^ set(arcs_b)):
        print(f'compare_liberty: FAULT arc in one model only: {key}')
        faults += 1
    for pin in sorted(set(caps_a) ^ set(caps_b)):
        print(f'compare_liberty: FAULT pin in one model only: {pin}')
        faults += 1
    changes = []
    regridded = 0
    for key in set(arcs_a) & set(arcs_b):
        (grid_a, a), (grid_b, b) = arcs_a[key], arcs_b[key]
        if grid_a != grid_b or len(a) != len(b):
            regridded += 1
            delta = regridded_delta(grid_a, a, grid_b, b)
            if delta is None:
                print(f'compare_liberty: FAULT no common grid points: {key}')
                faults += 1
                continue
        else:
            delta = max((y - x for x, y in zip(a, b)), key=abs)
        changes.append((abs(delta), delta, key))
    changes.sort(reverse=True)
    cap_delta = max((abs(caps_b[p] - caps_a[p]) for p in set(caps_a) & set(caps_b)), default=0.0)
    print(f'{args.before} -> {args.after}')
    print(f'arcs compared: {len(changes)}, pins: {len(set(caps_a) & set(caps_b))}, '
          f'largest capacitance change {cap_delta * 1000:.3f} fF')
    print(f'tables on another index grid, interpolated: {regridded}')
    for limit in (0.001, 0.005, 0.02):
        count = sum(1 for c in changes if c[0] > limit)
        print(f'arcs changed by more than {limit * 1000:.0f} ps: {count}')
    print('largest changes (ns):')
    for _, delta, key in changes[:args.top]:
        pin, related, kind, table = key[:4]
        print(f'  {delta:+.4f}  {pin:<24} {kind:<22} {table:<16} from {related}')
    if args.groups:
        print_groups(changes, arcs_a, arcs_b)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
