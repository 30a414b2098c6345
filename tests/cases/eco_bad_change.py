#!/usr/bin/env python3
# =============================================================================
# eco_bad_change.py  Damaged ECO layouts the change check must reject
# =============================================================================
# Each copy of the routed DEF carries one forbidden change, and
# scripts/check_eco.py must fail on every one of them.

import argparse
import importlib.util
import re
import shutil
import subprocess
import sys
import tempfile
from importlib.machinery import SourceFileLoader
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_eco.py"
SITE = 480
MOVED_CELLS = 2001
LOGIC = re.compile(r"^sg13g2_(nand|nor|xor|xnor|and|or|a21|a22|o21)\w*_\d+$")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")


def load_check():
    loader = SourceFileLoader("check_eco", str(CHECK))
    spec = importlib.util.spec_from_loader(loader.name, loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


# -----------------------------------------------------------------------------
# DEF copies
# -----------------------------------------------------------------------------

def shifted(dx):
    def edit(line):
        return POINT.sub(lambda m: f"( {int(m.group(1)) + dx} {m.group(2)} )", line, count=1)
    return edit


def remastered(old, new):
    def edit(line):
        return line.replace(f" {old} ", f" {new} ", 1)
    return edit


def write_copy(source, target, components=None, removals=None, additions=None):
    """Copies a DEF, editing component lines by name and net connection lists."""
    components = components or {}
    removals = removals or {}
    additions = additions or {}
    done = set()
    section, net, head = None, None, False

    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split(maxsplit=2)
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None

            if section == "COMPONENTS" and len(words) > 1 and words[1] in components:
                line = components[words[1]](line)
                done.add(("component", words[1]))

            elif section == "NETS":
                if words[:1] == ["-"]:
                    net, head = words[1], True
                    if net in additions:
                        inst, pin = additions[net]
                        line = line.replace(f"- {net} ", f"- {net} ( {inst} {pin} ) ", 1)
                        done.add(("addition", net))
                elif words[:1] in (["+"], ["NEW"]):
                    head = False
                if head and net in removals:
                    inst, pin = removals[net]
                    group = re.compile(r"\(\s+" + re.escape(inst) + r"\s+" + re.escape(pin)
                                       + r"\s+\)\s?")
                    line, count = group.subn("", line, count=1)
                    if count:
                        done.add(("removal", net))
            writer.write(line)

    wanted = ({("component", name) for name in components}
              | {("removal", name) for name in removals}
              | {("addition", name) for name in additions})
    if wanted - done:
        sys.exit(f"eco_bad_change: edits not applied: {sorted(wanted - done)}")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def build_cases(summary, check):
    components = summary["components"]
    cases = []

    sram = sorted(name for name, record in components.items() if check.SRAM.match(record[0]))[0]
    cases.append((
        "sram_moved",
        f"SRAM {sram} moved 20 um east",
        {"components": {sram: shifted(20000)}},
        rf"^FAIL  SRAM {re.escape(sram)} .*, was ",
    ))

    buffer = sorted(name for name in summary["tree"]
                    if components[name][0] == "sg13g2_buf_8")[0]
    cases.append((
        "clock_buffer_resized",
        f"clock buffer {buffer} resized from sg13g2_buf_8 to sg13g2_buf_16",
        {"components": {buffer: remastered("sg13g2_buf_8", "sg13g2_buf_16")}},
        r"^FAIL  1 clock-tree cells changed$",
    ))

    logic = sorted(name for name, record in components.items() if LOGIC.match(record[0])
                   and record[2] is not None and name not in summary["on_clock"])
    cases.append((
        "too_many_moved",
        f"{MOVED_CELLS} logic cells moved one site east",
        {"components": {name: shifted(SITE) for name in logic[:MOVED_CELLS]}},
        rf"^FAIL  {MOVED_CELLS} instances changed against a limit of 2000$",
    ))

    flop = sorted(summary["port_flops"])[0]
    leaf = summary["flop_clocks"][flop]
    other = sorted(net for net in set(summary["flop_clocks"].values())
                   if net in summary["clock_nets"] and net != leaf)[0]
    cases.append((
        "port_flop_rewired",
        f"port flip-flop {flop} moved 10 sites east, clock moved from {leaf} to {other}",
        {"components": {flop: shifted(10 * SITE)},
         "removals": {leaf: (flop, "CLK")},
         "additions": {other: (flop, "CLK")}},
        r"^FAIL  1 moved port flip-flops left their clock leaf$",
    ))

    garbled = logic[0]
    cases.append((
        "garbled_line",
        f"placement of {garbled} garbled",
        {"components": {garbled: lambda line: POINT.sub("( 12x4 5 )", line, count=1)}},
        rf"^check_eco: ERROR  .*:\d+: placement of {re.escape(garbled)} not understood$",
    ))
    return cases


def run_check(before, after, log, report=None):
    command = [sys.executable, str(CHECK), str(before), str(after)]
    if report:
        command += ["--report", str(report)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/rel/final/scu.def")
    parser.add_argument("--keep", action="store_true", help="keep the damaged copies")
    args = parser.parse_args()

    source = Path(args.def_file)
    if not source.is_file():
        sys.exit(f"eco_bad_change: {source} not found")
    work = Path(tempfile.mkdtemp(prefix="eco_bad_change.", dir="/tmp"))
    print(f"eco_bad_change: copies under {work}")

    check = load_check()
    summary = check.summarize(str(source))
    failures = 0

    # Unchanged layout as control
    code, output = run_check(source, source, work / "unchanged.log")
    if code != 0:
        print(f"eco_bad_change: the check fails the unchanged layout (exit {code})")
        print(output)
        failures += 1
    else:
        print("eco_bad_change: unchanged layout passes")

    # Damaged copies
    for name, action, edits, expected in build_cases(summary, check):
        target = work / f"{name}.def"
        write_copy(source, target, **edits)
        code, output = run_check(source, target, work / f"{name}.log", work / f"{name}.rpt")
        lines = [line for line in output.splitlines() if re.match(expected, line)]
        print(f"eco_bad_change: {name}: {action}")
        if code == 0:
            print(f"    NOT caught: the check passed (log {work / (name + '.log')})")
            failures += 1
        elif not lines:
            print(f"    failed for another reason (exit {code}, log {work / (name + '.log')})")
            failures += 1
        else:
            print(f"    caught (exit {code}): {lines[0]}")
        if not args.keep:
            target.unlink()

    # Missing file
    code, output = run_check(source, work / "missing.def", work / "missing.log")
    if code == 0 or "ERROR" not in output:
        print(f"eco_bad_change: missing layout not reported (exit {code})")
        failures += 1
    else:
        print(f"eco_bad_change: missing_file: caught (exit {code}): {output.strip()}")

    if not args.keep and failures == 0:
        shutil.rmtree(work)
    print(f"eco_bad_change: {failures} cases not caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
