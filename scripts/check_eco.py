#!/usr/bin/env python3
# =============================================================================
# check_eco.py  ECO change limits between two routed layouts
# =============================================================================

import argparse
import re
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

CHANGE_LIMIT = 2000
CLOCK_PORTS = ("clk_core", "clk_axi")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}

FILL = re.compile(r"^sg13g2_(fill|decap)_")
SRAM = re.compile(r"^RM_IHPSG13_")
FLOP = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp)_\d+$")
LATCH = re.compile(r"^sg13g2_dl[hl]\w*_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
DIODE = re.compile(r"^sg13g2_antennanp$")

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SRAM_OUTPUT = re.compile(r"^[AB]_DOUT\[\d+\]$")
SRAM_CLOCK_PINS = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
LATCH_CLOCK_PINS = {"GATE", "GATE_N"}
SHOWN = 10


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------

def parse_component(words, where):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"{where}: component statement not understood")
    name, master = words[1], words[2]
    if master in ("+", ";"):
        raise DefError(f"{where}: component {name} has no master")
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in PLACEMENTS:
            place = words[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" \
                    or place[4] not in ORIENTATIONS:
                raise DefError(f"{where}: placement of {name} not understood")
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                raise DefError(f"{where}: placement of {name} not understood") from None
            status, orient = keyword, place[4]
            index += 7
        elif keyword == "UNPLACED":
            status = keyword
            index += 2
        else:
            index += 2
    return name, (master, status, x, y, orient)


def parse_pin(words, where):
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"{where}: pin statement not understood")
    name, net, direction = words[1], None, None
    for index in range(2, len(words) - 2):
        if words[index] != "+":
            continue
        if words[index + 1] == "NET":
            net = words[index + 2]
        elif words[index + 1] == "DIRECTION":
            direction = words[index + 2]
    if net is None:
        raise DefError(f"{where}: pin {name} has no net")
    return name, (net, direction)


def parse_connections(words, start, net, connections, where):
    """Reads '( inst pin )' groups from words[start:]; True once the list ends."""
    index = start
    count = len(words)
    while index < count:
        word = words[index]
        if word == "(":
            if index + 3 >= count:
                raise DefError(f"{where}: connection on net {net} not understood")
            close = index + 3
            if words[close] == "+":
                close += 2
            if close >= count or words[close] != ")":
                raise DefError(f"{where}: connection on net {net} not understood")
            connections.append((words[index + 1], words[index + 2]))
            index = close + 1
        elif word == "+" or word == ";":
            return True
        else:
            raise DefError(f"{where}: connection on net {net} not understood")
    return False


def read_def(path):
    components, pins, nets = {}, {}, {}
    declared = {}
    section = None
    statement, statement_line = [], 0
    net_name, connections, net_state = None, None, None

    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}") from None

    with handle:
        number = 0
        try:
            for line in handle:
                number += 1

                # Nets: connections only, routes skipped
                if section == "NETS":
                    if net_state == "route":
                        if ";" in line and line.rstrip().endswith(";"):
                            net_state = None
                        continue
                    words = line.split()
                    if not words:
                        continue
                    where = f"{path}:{number}"
                    if net_state == "head":
                        if parse_connections(words, 0, net_name, connections, where):
                            net_state = None if words[-1] == ";" else "route"
                        continue
                    if words[0] == "-":
                        if len(words) < 2:
                            raise DefError(f"{where}: net statement not understood")
                        net_name, connections = words[1], []
                        if net_name in nets:
                            raise DefError(f"{where}: net {net_name} given twice")
                        nets[net_name] = connections
                        if net_name == "MUSTJOIN":
                            net_state = None if words[-1] == ";" else "route"
                        elif parse_connections(words, 2, net_name, connections, where):
                            net_state = None if words[-1] == ";" else "route"
                        else:
                            net_state = "head"
                        continue
                    if words[:2] == ["END", "NETS"]:
                        section = None
                        continue
                    raise DefError(f"{where}: line in NETS not understood")

                # Components and pins: whole statements
                if section in ("COMPONENTS", "PINS"):
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if words[:2] == ["END", section]:
                        if statement:
                            raise DefError(f"{path}:{statement_line}: "
                                           f"statement in {section} not closed")
                        section = None
                        continue
                    if not statement:
                        statement_line = number
                        if words[0] != "-":
                            raise DefError(f"{path}:{number}: line in {section} not understood")
                    statement.extend(words)
                    if words[-1] != ";":
                        continue
                    where = f"{path}:{statement_line}"
                    if section == "COMPONENTS":
                        name, record = parse_component(statement, where)
                        if name in components:
                            raise DefError(f"{where}: component {name} given twice")
                        components[name] = record
                    else:
                        name, record = parse_pin(statement, where)
                        pins[name] = record
                    statement = []
                    continue

                # Section headers
                if line.startswith(("COMPONENTS", "PINS", "NETS")):
                    words = line.split()
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise DefError(f"{path}:{number}: section header not understood")
                    section = words[0]
                    declared[section] = int(words[1])
        except UnicodeDecodeError:
            raise DefError(f"{path}:{number + 1}: not a text DEF") from None

    if section is not None:
        raise DefError(f"{path}: file ends inside {section}")
    found = {"COMPONENTS": len(components), "PINS": len(pins), "NETS": len(nets)}
    for name, count in found.items():
        if name not in declared:
            raise DefError(f"{path}: no {name} section")
        if declared[name] != count:
            raise DefError(f"{path}: {name} declares {declared[name]} entries, holds {count}")
    return components, pins, nets


# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

def is_output(master, pin):
    if SRAM.match(master):
        return bool(SRAM_OUTPUT.match(pin))
    return pin in OUTPUT_PINS


def pass_through(master):
    """Output pin of a buffer or inverter, None for other cells."""
    if BUFFER.match(master):
        return "X"
    if INVERTER.match(master):
        return "Y"
    return None


def is_clock_leaf(master, pin):
    if FLOP.match(master):
        return pin == "CLK"
    if LATCH.match(master):
        return pin in LATCH_CLOCK_PINS
    if SRAM.match(master):
        return pin in SRAM_CLOCK_PINS
    return False


def trace_clocks(components, ports, nets, pin_nets):
    clock_nets, tree, leaves, strays = set(), {}, {}, []
    queue = []
    for port in CLOCK_PORTS:
        if port not in ports:
            raise DefError(f"clock port {port} missing from PINS")
        queue.append(ports[port][0])

    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in nets.get(net, ()):
            if inst == "PIN":
                continue
            master = components[inst][0]
            if is_output(master, pin):
                continue
            if is_clock_leaf(master, pin):
                leaves[(inst, pin)] = net
                continue
            tree[inst] = True
            output = pass_through(master)
            if output is None and CLOCK_GATE.match(master) and pin == "CLK":
                output = "GCLK"
            if output is not None:
                if output in pin_nets.get(inst, {}):
                    queue.append(pin_nets[inst][output])
            elif not DIODE.match(master) and not CLOCK_GATE.match(master):
                strays.append((inst, pin))

    # Clock pins of every tree cell, by net
    wiring = {}
    for inst in tree:
        wiring[inst] = tuple(sorted((pin, net) for pin, net in pin_nets[inst].items()
                                    if net in clock_nets))
    return clock_nets, wiring, leaves, strays


def find_port_flops(components, ports, nets, pin_nets):
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                if ports.get(pin, (None, None))[1] == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif is_output(components[inst][0], pin):
                drivers[net] = (inst, pin)

    def from_input(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return False
            inst, pin = driver
            if inst == "PIN":
                return pin not in CLOCK_PORTS
            if pass_through(components[inst][0]) is None:
                return False
            net = pin_nets[inst].get("A")
            if net is None:
                return False
        return False

    def to_output(net):
        seen, queue = set(), [net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, ()):
                if inst == "PIN":
                    if ports.get(pin, (None, None))[1] in ("OUTPUT", "INOUT"):
                        return True
                    continue
                output = pass_through(components[inst][0])
                if output is not None and pin == "A" and output in pin_nets[inst]:
                    queue.append(pin_nets[inst][output])
        return False

    port_flops = set()
    for inst, record in components.items():
        if not FLOP.match(record[0]):
            continue
        connected = pin_nets.get(inst, {})
        inward = "D" in connected and from_input(connected["D"])
        outward = any(to_output(connected[pin]) for pin in ("Q", "Q_N") if pin in connected)
        if inward or outward:
            port_flops.add(inst)
    return port_flops


def summarize(path):
    """Reads one DEF and traces its clocks and port flip-flops."""
    started = time.monotonic()
    components, ports, nets = read_def(path)

    pin_nets = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                if pin not in ports:
                    raise DefError(f"{path}: net {net} names unknown pin {pin}")
                continue
            if inst not in components:
                raise DefError(f"{path}: net {net} names unknown component {inst}")
            pin_nets.setdefault(inst, {})[pin] = net

    # Sequential masters not covered by the patterns would hide flip-flops
    masters = Counter(record[0] for record in components.values())
    unknown = sorted(master for master in masters
                     if not (FLOP.match(master) or LATCH.match(master)
                             or CLOCK_GATE.match(master) or SRAM.match(master))
                     and re.match(r"^sg13g2_(s?df|s?lgcp|dl[hl])", master))
    if unknown:
        raise DefError(f"{path}: sequential masters not recognized: {', '.join(unknown)}")
    flop_masters = {master: count for master, count in masters.items() if FLOP.match(master)}

    try:
        clock_nets, tree, leaves, strays = trace_clocks(components, ports, nets, pin_nets)
    except DefError as error:
        raise DefError(f"{path}: {error}") from None
    port_flops = find_port_flops(components, ports, nets, pin_nets)
    flop_clocks = {inst: pin_nets.get(inst, {}).get("CLK")
                   for inst, record in components.items() if FLOP.match(record[0])}

    # Instances with any pin on a clock net
    on_clock = {inst for inst, connected in pin_nets.items()
                if any(net in clock_nets for net in connected.values())}

    return {
        "path": path,
        "components": components,
        "clock_nets": clock_nets,
        "tree": tree,
        "leaves": leaves,
        "strays": strays,
        "on_clock": on_clock,
        "port_flops": port_flops,
        "flop_clocks": flop_clocks,
        "flop_masters": flop_masters,
        "seconds": time.monotonic() - started,
    }


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = 0
        self.lines = []
        self.details = []

    def say(self, text):
        print(text)
        self.lines.append(text)

    def check(self, passed, what):
        self.say(f"{'PASS' if passed else 'FAIL'}  {what}")
        if not passed:
            self.faults += 1

    def listing(self, title, names, describe=str):
        if not names:
            return
        names = sorted(names)
        for name in names[:SHOWN]:
            self.say(f"        {describe(name)}")
        if len(names) > SHOWN:
            self.say(f"        ... {len(names) - SHOWN} more in the report")
        self.details.append(f"{title} ({len(names)})")
        self.details.extend(f"    {describe(name)}" for name in names)


def place_text(record):
    master, status, x, y, orient = record
    if x is None:
        return f"{master} {status}"
    return f"{master} {status} ({x} {y}) {orient}"


def check_changes(before, after, limit, report):
    old, new = before["components"], after["components"]
    is_fill = {name: bool(FILL.match(record[0])) for name, record in old.items()}

    def fill_pair(name):
        masters = [side[name][0] for side in (old, new) if name in side]
        return all(FILL.match(master) for master in masters)

    added = [name for name in new if name not in old]
    removed = [name for name in old if name not in new]
    resized, moved = [], []
    for name, record in old.items():
        other = new.get(name)
        if other is None:
            continue
        if other[0] != record[0]:
            resized.append(name)
        if other[2:] != record[2:]:
            moved.append(name)

    fill = Counter()
    for label, names in (("added", added), ("removed", removed),
                         ("resized", resized), ("moved", moved)):
        fill[label] = sum(1 for name in names if fill_pair(name))
    added = [name for name in added if not fill_pair(name)]
    removed = [name for name in removed if not fill_pair(name)]
    resized = [name for name in resized if not fill_pair(name)]
    moved = [name for name in moved if not fill_pair(name)]

    kept = sum(1 for name, flag in is_fill.items() if not flag)
    report.say(f"      instances {kept} before, "
               f"{sum(1 for r in new.values() if not FILL.match(r[0]))} after, "
               f"fill cells {len(old) - kept} before, "
               f"{sum(1 for r in new.values() if FILL.match(r[0]))} after")
    report.say(f"      fill cells (left out of the sum): added {fill['added']}, "
               f"removed {fill['removed']}, resized {fill['resized']}, moved {fill['moved']}")

    changed = set(resized) | set(moved)
    total = len(added) + len(removed) + len(changed)
    report.say(f"      instances added {len(added)}, removed {len(removed)}, "
               f"resized {len(resized)}, moved {len(moved)} "
               f"({len(set(resized) & set(moved))} both resized and moved)")
    report.check(total <= limit, f"{total} instances changed against a limit of {limit}")

    report.listing("added", added, lambda name: f"added    {name} {place_text(new[name])}")
    report.listing("removed", removed, lambda name: f"removed  {name} {place_text(old[name])}")
    report.listing("resized", resized,
                   lambda name: f"resized  {name} {old[name][0]} -> {new[name][0]}")
    report.listing("moved", moved,
                   lambda name: f"moved    {name} {place_text(old[name])} -> {place_text(new[name])}")
    return set(moved)


def check_srams(before, after, report):
    old, new = before["components"], after["components"]
    srams = sorted(name for name, record in old.items() if SRAM.match(record[0]))
    report.say(f"      SRAMs {len(srams)} before, "
               f"{sum(1 for record in new.values() if SRAM.match(record[0]))} after")
    report.check(len(srams) > 0, f"{len(srams)} SRAMs found before the change")
    for name in srams:
        record = new.get(name)
        if record is None:
            report.check(False, f"SRAM {name} removed")
            continue
        kept = record[0] == old[name][0] and record[2:] == old[name][2:]
        if not kept:
            note = f", was {place_text(old[name])}"
        elif record[1] != "FIXED":
            note = ", no longer FIXED"
        else:
            note = ", as before"
        report.check(kept and record[1] == "FIXED", f"SRAM {name} {place_text(record)}{note}")
    for name, record in sorted(new.items()):
        if SRAM.match(record[0]) and name not in old:
            report.check(False, f"SRAM {name} added {place_text(record)}")


def check_clock_tree(before, after, report):
    old, new = before["components"], after["components"]
    old_tree, new_tree = before["tree"], after["tree"]
    report.say(f"      clock nets {len(before['clock_nets'])} before, "
               f"{len(after['clock_nets'])} after; clock-tree cells {len(old_tree)} before, "
               f"{len(new_tree)} after; clock pins of registers and SRAMs "
               f"{len(before['leaves'])} before, {len(after['leaves'])} after")
    for label, summary in (("before", before), ("after", after)):
        if summary["strays"]:
            report.say(f"      clock reaches {len(summary['strays'])} pins of other cells "
                       f"{label}; those cells are held as clock-tree cells")
    report.check(len(old_tree) > 0, f"{len(old_tree)} clock-tree cells traced before the change")

    changed = []
    for name in old_tree:
        record = new.get(name)
        if record is None:
            changed.append((name, "removed"))
        elif record[0] != old[name][0]:
            changed.append((name, f"resized {old[name][0]} -> {record[0]}"))
        elif record[2:] != old[name][2:]:
            changed.append((name, f"moved {place_text(old[name])} -> {place_text(record)}"))
        elif name not in new_tree:
            changed.append((name, "no longer on a clock net"))
        elif new_tree[name] != old_tree[name]:
            changed.append((name, "clock pins rewired"))
    for name in new_tree:
        if name not in old_tree:
            changed.append((name, "added to the clock tree" if name in old else "added"))
    report.check(not changed, f"{len(changed)} clock-tree cells changed")
    report.listing("clock-tree cells changed", changed, lambda item: f"{item[0]} {item[1]}")

    joined = sorted(name for name in after["on_clock"] if name not in old)
    report.check(not joined, f"{len(joined)} new instances on clock nets")
    report.listing("new instances on clock nets", joined,
                   lambda name: f"{name} {new[name][0]}")


def check_port_flops(before, after, moved, report):
    old_flops, new_flops = before["port_flops"], after["port_flops"]
    names = sorted(name for name in set(old_flops) | set(new_flops)
                   if name in before["components"] and name in after["components"])
    shifted = [name for name in names if name in moved]
    masters = ", ".join(f"{master} {count}"
                        for master, count in sorted(before["flop_masters"].items()))
    report.say(f"      flip-flop masters before: {masters or 'none'}")
    report.say(f"      port flip-flops {len(old_flops)} before, {len(new_flops)} after, "
               f"{len(shifted)} moved")
    report.check(len(old_flops) > 0, f"{len(old_flops)} port flip-flops traced before the change")

    lost = []
    for name in shifted:
        was = before["flop_clocks"].get(name)
        now = after["flop_clocks"].get(name)
        if was is None or was != now:
            lost.append((name, was, now))
    report.check(not lost, f"{len(lost)} moved port flip-flops left their clock leaf")
    report.listing("moved port flip-flops off their clock leaf", lost,
                   lambda item: f"{item[0]} clock {item[1]} -> {item[2]}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks an ECO layout against its base.")
    parser.add_argument("before", help="routed DEF of the base revision")
    parser.add_argument("after", help="routed DEF after the ECO")
    parser.add_argument("--limit", type=int, default=CHANGE_LIMIT,
                        help="most instances added, removed, resized or moved")
    parser.add_argument("--report", help="file for the full report")
    args = parser.parse_args()

    started = time.monotonic()
    # Both files are read at once, one process each
    try:
        with ProcessPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(summarize, path) for path in (args.before, args.after)]
            before, after = (job.result() for job in jobs)
    except DefError as error:
        print(f"check_eco: ERROR  {error}", file=sys.stderr)
        return 2

    report = Report()
    report.say(f"check_eco: {args.before} -> {args.after}")
    moved = check_changes(before, after, args.limit, report)
    check_srams(before, after, report)
    check_clock_tree(before, after, report)
    check_port_flops(before, after, moved, report)
    seconds = time.monotonic() - started
    report.say(f"check_eco: {report.faults} failures, {seconds:.1f} s "
               f"(read {before['seconds']:.1f} s and {after['seconds']:.1f} s)")

    if args.report:
        try:
            with open(args.report, "w") as handle:
                handle.write("\n".join(report.lines) + "\n")
                handle.write("\nFill cells (sg13g2_fill_*, sg13g2_decap_*) are re-placed by fill "
                             "insertion and are counted apart from the instance sum.\n")
                if report.details:
                    handle.write("\n" + "\n".join(report.details) + "\n")
        except OSError as error:
            print(f"check_eco: ERROR  {args.report}: {error.strerror}", file=sys.stderr)
            return 2
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
