#!/usr/bin/env python3
# =============================================================================
# patch_mutants.py    Mutants on the lines of an RTL patch
# =============================================================================
"""Applies each mutant of a table to a copy of one file of the patched RTL,
runs the simulator command on a source list that takes the copy, and
requires every mutant to be caught (the run fails, or ends without a pass
line). A run without a mutant must pass first. A mutant text that is not
found exactly once, a changed line that the patch does not add, a run that
never starts, and a survivor all fail the check."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys


def added_lines(patch):
    """{file name: set of lines that the patch adds}"""
    added, name = {}, None
    for line in open(patch):
        if line.startswith('+++ '):
            name = os.path.basename(line.split()[1])
            added[name] = set()
        elif line.startswith('+') and name:
            added[name].add(line[1:].rstrip('\n'))
    return added


def read_table(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = [field.strip() for field in line.rstrip('\n').split(' | ')]
        if len(fields) != 5:
            raise ValueError(f'{path}:{number}: expected 5 fields, found {len(fields)}')
        ident, name, old, new, change = fields
        mutants.append((ident, name, old.replace('\\n', '\n'), new.replace('\\n', '\n'), change))
    return mutants


def run(command, folder, source_list, seconds):
    log = os.path.join(folder, 'run.log')
    text = command.replace('{list}', source_list)
    try:
        with open(log, 'w') as out:
            status = subprocess.run(text, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return 'timeout', log
    output = open(log, errors='replace').read()
    started = re.search(r'^run \S+, seed', output, re.M) is not None
    passed = re.search(r'^BENCH PASS', output, re.M) is not None
    failed = re.search(r'^BENCH FAIL', output, re.M) is not None
    if not started:
        return 'not started', log
    if status == 0 and passed and not failed:
        return 'passed', log
    return 'failed', log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--rtl', required=True, help='folder of the patched copy')
    parser.add_argument('--list', required=True, help='source list of the patched copy')
    parser.add_argument('--command', required=True, help='simulator command, {list} for the source list')
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seconds', type=int, default=900)
    args = parser.parse_args()

    try:
        mutants = read_table(args.table)
    except ValueError as error:
        print(f'patch_mutants: FAIL, {error}')
        return 1
    if not mutants:
        print('patch_mutants: FAIL, no mutant in the table')
        return 1
    added = added_lines(args.patch)
    sources = open(args.list).read().splitlines()
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    faults = 0
    jobs = {}
    for ident, name, old, new, change in mutants:
        original = os.path.join(args.rtl, name)
        text = open(original).read()
        if text.count(old) != 1:
            print(f'patch_mutants: FAULT mutant {ident}: text found {text.count(old)} times in {name}')
            faults += 1
            continue
        changed = [a for a, b in zip(old.split('\n'), new.split('\n')) if a != b]
        outside = [line for line in changed
                   if not any(line in added_line for added_line in added.get(name, ()))]
        if outside:
            print(f'patch_mutants: FAULT mutant {ident}: not on a line the patch adds: {outside[0]!r}')
            faults += 1
            continue
        folder = os.path.join(args.out, ident)
        os.makedirs(folder)
        mutated = os.path.join(folder, name)
        open(mutated, 'w').write(text.replace(old, new))
        source_list = os.path.join(folder, 'sources.f')
        replaced = [mutated if os.path.normpath(s) == os.path.normpath(original) else s for s in sources]
        if replaced == sources:
            print(f'patch_mutants: FAULT mutant {ident}: {original} is not in {args.list}')
            faults += 1
            continue
        open(source_list, 'w').write('\n'.join(replaced) + '\n')
        jobs[ident] = (folder, source_list, change)

    baseline = os.path.join(args.out, 'none')
    os.makedirs(baseline)
    verdict, log = run(args.command, baseline, args.list, args.seconds)
    print(f'patch_mutants: run without a mutant {verdict} ({log})')
    if verdict != 'passed':
        print('patch_mutants: FAIL, the run without a mutant must pass')
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run, args.command, folder, source_list, args.seconds): ident
                   for ident, (folder, source_list, change) in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    caught = 0
    for ident, (folder, source_list, change) in jobs.items():
        verdict, log = results[ident]
        if verdict in ('failed', 'timeout'):
            caught += 1
            errors = [line.strip() for line in open(log, errors='replace') if ' ERROR ' in line]
            first = errors[0][:110] if errors else verdict
            print(f'  {ident:>3}  caught    {change:<48} {first}')
        elif verdict == 'passed':
            print(f'  {ident:>3}  SURVIVED  {change}')
            faults += 1
        else:
            print(f'  {ident:>3}  FAULT     {change}: run {verdict} ({log})')
            faults += 1
    print(f'patch_mutants: {caught} of {len(mutants)} mutants caught, {faults} faults')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
