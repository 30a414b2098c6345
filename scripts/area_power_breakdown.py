#!/usr/bin/env python3
# =============================================================================
# area_power_breakdown.py  Cell area and workload power by class and unit
# =============================================================================
"""Cell area and sign-off power of one routed layout, by cell class and by unit.

Every instance of the routed DEF is put in exactly one class, by the first
rule below that matches it:

  spares             spare_* names
  antenna diodes     antenna masters and ANTENNA* names
  fill/tap           fill, decap and tap masters, FILLER* names
  SRAMs              masters of the SRAM Liberty files
  registers          masters with an ff or latch group (scan or not)
  clock gates        integrated clock gating masters (slgcp, lgcp)
  clock tree         clkbuf*, sram_clock*, clone_*sram_clock*, clock_delay*,
                     and every buffer or inverter whose output feeds clock
                     pins or other clock tree cells only
  hold delay cells   hold* names and dlygate masters
  port cells         input*, output* and port_buffer* names
  repair buffers     rebuffer*, remap*, fanout*, load_slew*, max_cap*,
                     max_length*, split*, wire*, clone* names
  logic              anonymous synthesis names (_123_) and cells named
                     under a unit

An instance that matches none of these fails the run, as does a master that
is missing from the Liberty files.

The unit of a cell is the top-level instance of rtl/scu.sv that its name
starts with (u_bridge0.*). An anonymous cell takes the unit that most of its
named sinks belong to, where its output is followed forward through anonymous
cells and every path stops at the first named cell (register, SRAM, clock
gate or named logic). A tie goes to the unit reached first. A cell that
reaches no named cell (an output port only) takes the majority unit of the
first named cells in its input cone. A clock tree cell takes the unit of the
named sinks below it, or "shared" where they belong to more than one unit.
Spares, antenna diodes, fill cells and cells that reach no unit are put
under "top".

Areas are the footprints (SIZE) of the kit's LEF views, which is what the
sign-off figure counts. The Liberty area of a few masters differs from its
footprint, and these are listed in the output.

The class totals are checked against the sign-off report: the standard-cell
area (every class except fill/tap and SRAMs, antenna diodes included) must
match cell_area_um2 within 1 um2, and the power of all instances must match
power_mw within 0.01 mW. Every instance must have exactly one row in the
power table. A failed check exits with status 1.

With --compare, the tables of several layouts are set side by side from
their CSV files, with the difference of the second layout minus the first.
"""

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB_GLOB = str(PDK / "sg13g2_sram" / "lib" / "*_typ_1p20V_25C.lib")
STDCELL_LEF = PDK / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
SRAM_LEF_GLOB = str(PDK / "sg13g2_sram" / "lef" / "*.lef")

AREA_TOLERANCE_UM2 = 1.0
POWER_TOLERANCE_MW = 0.01

CLASSES = [
    "registers", "clock gates", "clock tree", "hold delay cells",
    "repair buffers", "port cells", "spares", "logic", "antenna diodes",
    "fill/tap", "SRAMs",
]
OUTSIDE_CELL_AREA = {"fill/tap", "SRAMs"}
MEMBERS = {"clock tree": "clock tree cells", "repair buffers": "repair buffers",
           "hold delay cells": "hold delay cells"}

SPARE_NAME = re.compile(r"spare_")
ANTENNA_MASTER = re.compile(r"sg13g2_antenna")
ANTENNA_NAME = re.compile(r"ANTENNA_")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)|tap", re.IGNORECASE)
FILL_NAME = re.compile(r"(FILLER|TAP|DECAP|PHY)_", re.IGNORECASE)
CLOCK_NAME = re.compile(r"(clkbuf_|sram_clock\d|clone_\d+_sram_clock\d|clock_delay\d|clkload\d)")
CLOCK_GATE_MASTER = re.compile(r"sg13g2_s?lgcp_")
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"sg13g2_dlygate")
PORT_NAME = re.compile(r"(input|output|port_buffer)\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|remap|fanout|load_slew|max_cap|max_length|split|wire|clone)\d+(_\d+)?$")
REPAIR_PREFIX = re.compile(r"[a-z_]+?(?=\d+(_\d+)?$)")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv)_\d+$")


# =============================================================================
# Liberty
# =============================================================================

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Master:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.area = None
        self.liberty_area = None
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False


def read_liberty(path, masters, macro):
    depth = 0
    cell = None
    cell_depth = 0
    pins = []
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                if kind == "cell" and cell is None:
                    cell = Master(name, path)
                    cell.macro = macro
                    cell_depth = depth + 1
                elif cell is not None and kind in ("pin", "bus", "bundle"):
                    pins.append((depth + 1, re.sub(r"\[.*", "", name)))
                elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    cell.sequential = True
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "area" and depth == cell_depth:
                        cell.liberty_area = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif pins and key == "direction":
                        cell.directions[pins[-1][1]] = value
                    elif pins and key == "clock" and value == "true":
                        cell.clock_pins.add(pins[-1][1])
            depth += line.count("{") - line.count("}")
            while pins and depth < pins[-1][0]:
                pins.pop()
            if cell is not None and depth < cell_depth:
                masters.setdefault(cell.name, cell)
                cell = None


def read_footprints(paths):
    footprints = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    footprints[macro] = float(fields[1]) * float(fields[3])
                elif macro and fields[:2] == ["END", macro]:
                    macro = None
    return footprints


def read_masters(stdcell_libs, sram_libs, lefs):
    masters = {}
    for path in stdcell_libs:
        read_liberty(path, masters, macro=False)
    for path in sram_libs:
        read_liberty(path, masters, macro=True)
    footprints = read_footprints(lefs)
    for name, cell in masters.items():
        cell.area = footprints.get(name)
    return masters


# =============================================================================
# Layout
# =============================================================================

def read_def_components(path):
    components = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if fields and fields[0] == "-":
                name = fields[1].replace("\\", "")
                placement = "UNPLACED"
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in fields:
                        at = fields.index(status)
                        placement = f"{status} {fields[at + 2]} {fields[at + 3]}"
                components.append((name, fields[2], placement))
    if not inside:
        sys.exit(f"area_power_breakdown: no COMPONENTS in {path}")
    return components


NET_TOKEN = re.compile(r"\\(\S+)(?:\s*(\[\d+\]))?|([A-Za-z_][\w$]*)(\s*\[\d+\])?|\d+'[bBhHdD][\w]+")
PIN_CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.DOTALL)


def net_names(expression):
    names = []
    for match in NET_TOKEN.finditer(expression):
        if match.group(1) is not None:
            names.append(match.group(1) + (match.group(2) or ""))
        elif match.group(3) is not None:
            names.append(match.group(3) + (match.group(4) or "").replace(" ", ""))
    return names


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    start = text.find(";")
    ports = {}
    instances = {}
    for statement in text[start + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            break
        if statement.startswith("assign"):
            sys.exit(f"area_power_breakdown: assign statements are not handled ({statement[:60]})")
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind in ("input", "output", "inout"):
                for name in names.replace("\\", "").split(","):
                    name = name.strip()
                    if high is None:
                        ports[name] = kind
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            ports[f"{name}[{bit}]"] = kind
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"area_power_breakdown: cannot read netlist statement {statement[:80]!r}")
        master, name, body = instance.groups()
        connections = [(pin, net_names(expression)) for pin, expression in PIN_CONNECTION.findall(body)]
        instances[name.lstrip("\\")] = (master, connections)
    return ports, instances


# =============================================================================
# Connectivity
# =============================================================================

class Graph:
    """Instance fanout and fanin, with clock pins told apart."""

    def __init__(self, names, netlist_instances, ports, masters, failures):
        index = {name: number for number, name in enumerate(names)}
        drivers = collections.defaultdict(list)
        loads = collections.defaultdict(list)
        for name, (master, connections) in netlist_instances.items():
            number = index.get(name)
            if number is None:
                failures.append(f"netlist instance {name} is not in the DEF")
                continue
            cell = masters.get(master)
            if cell is None:
                continue
            for pin, nets in connections:
                direction = cell.directions.get(pin)
                if direction is None:
                    failures.append(f"pin {pin} of {master} ({name}) is not in the Liberty files")
                    continue
                for net in nets:
                    if direction == "output":
                        drivers[net].append(number)
                    elif direction == "input":
                        loads[net].append((number, pin in cell.clock_pins))
        self.fanout = [[] for _ in names]
        self.fanin = [[] for _ in names]
        self.port_loads = [0] * len(names)
        for net, driving in drivers.items():
            sinks = loads.get(net, [])
            to_port = ports.get(net) == "output"
            for driver in driving:
                self.fanout[driver].extend(sinks)
                if to_port:
                    self.port_loads[driver] += 1
                for sink, _ in sinks:
                    self.fanin[sink].append(driver)


# =============================================================================
# Classes and units
# =============================================================================

def rtl_units(path):
    text = open(path).read()
    modules = set()
    for source in Path(path).parent.glob("*.sv"):
        modules.update(re.findall(r"^\s*module\s+(\w+)", source.read_text(), flags=re.MULTILINE))
    units = re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, flags=re.MULTILINE | re.DOTALL)
    found = [unit for module, unit in units if module in modules]
    if not found:
        sys.exit(f"area_power_breakdown: no unit instances found in {path}")
    return found


def unit_of_name(name, units):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if head != name and head in units:
        return head
    return None


def name_rules(name, master):
    """Every class that a name or master rule gives, in order of precedence."""
    matches = []
    if SPARE_NAME.match(name):
        matches.append("spares")
    if ANTENNA_MASTER.match(master.name) or ANTENNA_NAME.match(name):
        matches.append("antenna diodes")
    if FILL_MASTER.search(master.name) or FILL_NAME.match(name):
        matches.append("fill/tap")
    if master.macro:
        matches.append("SRAMs")
    if master.clock_gate or CLOCK_GATE_MASTER.match(master.name):
        matches.append("clock gates")
    elif master.sequential:
        matches.append("registers")
    if CLOCK_NAME.match(name):
        matches.append("clock tree")
    if HOLD_NAME.match(name) or HOLD_MASTER.match(master.name):
        matches.append("hold delay cells")
    if PORT_NAME.match(name):
        matches.append("port cells")
    if REPAIR_NAME.match(name):
        matches.append("repair buffers")
    if SYNTHESIS_NAME.match(name):
        matches.append("logic")
    return matches


FIXED_CLASSES = ("spares", "antenna diodes", "fill/tap", "SRAMs", "clock gates", "registers")


def classify(names, cells, graph, units, failures):
    rules = [name_rules(name, cell) for name, cell in zip(names, cells)]
    classes = [None] * len(names)
    for number, matched in enumerate(rules):
        if matched and matched[0] in FIXED_CLASSES:
            classes[number] = matched[0]
        elif matched and matched[0] == "clock tree":
            classes[number] = "clock tree"

    # Buffers on clock nets
    # Leaf buffers are found first, then the buffers above them, until no
    # buffer is added.
    candidates = [n for n in range(len(names))
                  if classes[n] is None and BUFFER_MASTER.match(cells[n].name)]
    added = True
    while added:
        added = False
        for number in candidates:
            if classes[number] is not None:
                continue
            sinks = graph.fanout[number]
            if sinks and not graph.port_loads[number] and all(
                    clock or classes[sink] == "clock tree" for sink, clock in sinks):
                classes[number] = "clock tree"
                rules[number].insert(0, "clock tree (by fanout)")
                added = True

    for number, matched in enumerate(rules):
        if classes[number] is not None:
            continue
        named = [rule for rule in matched if rule != "logic"]
        if named:
            classes[number] = named[0]
        elif matched or unit_of_name(names[number], units):
            classes[number] = "logic"
        else:
            failures.append(f"instance {names[number]} ({cells[number].name}) is in no class")
    return classes, rules


def majority(found):
    counts = collections.Counter(found)
    best = max(counts.values())
    return next(unit for unit in found if counts[unit] == best)


def assign_units(names, classes, graph, units):
    named = [unit_of_name(name, units) for name in names]
    result = list(named)
    for number, cell_class in enumerate(classes):
        if cell_class in ("spares", "antenna diodes", "fill/tap"):
            result[number] = "top"
    fanout = [[sink for sink, _ in sinks] for sinks in graph.fanout]

    def walk(start, edges, through):
        found = []
        seen = {start}
        queue = collections.deque([start])
        while queue:
            for neighbour in edges[queue.popleft()]:
                if neighbour in seen:
                    continue
                seen.add(neighbour)
                if named[neighbour] is not None:
                    found.append(named[neighbour])
                elif through[neighbour]:
                    queue.append(neighbour)
        return found

    # Clock tree
    through = [cell_class == "clock tree" for cell_class in classes]
    for number, cell_class in enumerate(classes):
        if cell_class != "clock tree" or result[number] is not None:
            continue
        below = set(walk(number, fanout, through))
        if len(below) == 1:
            result[number] = below.pop()
        else:
            result[number] = "shared" if below else "top"

    # Anonymous cells
    stopping = ("clock tree", "spares", "antenna diodes", "fill/tap")
    through = [named[number] is None and classes[number] not in stopping for number in range(len(names))]
    for number in range(len(names)):
        if result[number] is not None:
            continue
        found = walk(number, fanout, through) or walk(number, graph.fanin, through)
        result[number] = majority(found) if found else "top"
    return result


# =============================================================================
# Power
# =============================================================================

def read_power(path):
    rows = {}
    duplicates = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"area_power_breakdown: {path} has columns {header}, expected {expected}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name = fields[0].replace("\\", "")
            if name in rows:
                duplicates.append(name)
            rows[name] = (fields[1], [float(value) for value in fields[2:6]])
    return rows, duplicates


# =============================================================================
# Tables
# =============================================================================

def rst_table(headers, rows, aligns):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(text):
        cells = []
        for column, cell in enumerate(row):
            if aligns[column] == "r" and number > 0:
                cells.append(cell.rjust(widths[column]))
            else:
                cells.append(cell.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def heading(title, level="="):
    return f"{title}\n{level * len(title)}\n"


UNIT_RULE = (
    "The unit of a cell is the top-level instance its name starts with. An anonymous "
    "cell takes the unit that most of its named sinks belong to, following its output "
    "forward through anonymous cells to the first named register, SRAM, clock gate or "
    "named logic cell on every path (a tie goes to the unit reached first). A cell that "
    "reaches only output ports takes the majority unit of the first named cells in its "
    "input cone. A clock tree cell takes the unit of the named sinks below it, or "
    "\"shared\" where they belong to more than one unit. Spares, antenna diodes, fill cells and cells "
    "that reach no unit are counted under \"top\".")


def unit_order(units_seen, units):
    ordered = [unit for unit in units if unit in units_seen]
    ordered += sorted(unit for unit in units_seen if unit not in units and unit not in ("shared", "top"))
    ordered += [unit for unit in ("shared", "top") if unit in units_seen]
    return ordered


# =============================================================================
# One layout
# =============================================================================

def breakdown(args):
    failures = []
    units = rtl_units(args.rtl)
    stdcell_libs = args.liberty or [str(STDCELL_LIB)]
    sram_libs = args.sram_liberty or sorted(glob.glob(SRAM_LIB_GLOB))
    lefs = args.lef or [str(STDCELL_LEF)] + sorted(glob.glob(SRAM_LEF_GLOB))
    masters = read_masters(stdcell_libs, sram_libs, lefs)

    components = read_def_components(args.def_file)
    names = [name for name, _, _ in components]
    missing = sorted({master for _, master, _ in components if master not in masters})
    for master in missing:
        failures.append(f"master {master} is not in the Liberty files")
    if missing:
        report_failures(failures)
    cells = [masters[master] for _, master, _ in components]
    for cell in set(cells):
        if cell.area is None:
            failures.append(f"master {cell.name} has no footprint in the LEF files")

    ports, netlist_instances = read_netlist(args.netlist)
    graph = Graph(names, netlist_instances, ports, masters, failures)
    for number, name in enumerate(names):
        if name not in netlist_instances:
            failures.append(f"DEF instance {name} is not in the netlist")
        elif netlist_instances[name][0] != cells[number].name:
            failures.append(f"{name} is {cells[number].name} in the DEF and "
                            f"{netlist_instances[name][0]} in the netlist")

    classes, rules = classify(names, cells, graph, units, failures)
    if None in classes:
        report_failures(failures)
    unit_list = assign_units(names, classes, graph, units)

    # Power rows
    signoff = Path(args.signoff)
    report = json.load(open(args.report or signoff / "report.json"))
    figures = report.get("figures", {})
    power_rows, duplicates = read_power(args.power or signoff / "power" / "instances.tsv")
    for name in duplicates:
        failures.append(f"instance {name} has more than one row in the power table")
    power = []
    for number, name in enumerate(names):
        row = power_rows.pop(name, None)
        if row is None:
            failures.append(f"instance {name} has no row in the power table")
            power.append([0.0, 0.0, 0.0, 0.0])
            continue
        if row[0] != cells[number].name:
            failures.append(f"{name} is {cells[number].name} in the DEF and {row[0]} in the power table")
        power.append(row[1])
    for name in sorted(power_rows):
        failures.append(f"power table row {name} is not a DEF instance")

    absent = [key for key in ("power_mw", "workload_ns") if key not in figures]
    if absent:
        report_failures(failures + [f"the sign-off report has no figure {key}" for key in absent])
    workload_ns = figures["workload_ns"]

    # Totals
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for number in range(len(names)):
        entry = totals[(classes[number], unit_list[number])]
        entry[0] += 1
        entry[1] += cells[number].area
        for column in range(4):
            entry[2 + column] += power[number][column] * 1e3

    area_inside = sum(value[1] for (cell_class, _), value in totals.items()
                      if cell_class not in OUTSIDE_CELL_AREA)
    power_total = sum(value[5] for value in totals.values())
    if "cell_area_um2" in figures:
        area_reference = figures["cell_area_um2"]
        area_source = "cell_area_um2 of the sign-off report"
    elif args.cell_area is not None:
        area_reference = args.cell_area
        area_source = "the given cell area (the sign-off report has no cell_area_um2)"
    else:
        area_reference = None
        area_source = None
        failures.append("the sign-off report has no cell_area_um2 and no --cell-area was given")

    checks = []
    if area_reference is not None:
        gap = area_inside - area_reference
        verdict = "PASS" if abs(gap) <= AREA_TOLERANCE_UM2 else "FAIL"
        checks.append((verdict, "standard-cell area", f"{area_inside:.3f} um2",
                       f"{area_reference:.3f} um2", f"{gap:+.3f} um2", area_source))
        if verdict == "FAIL":
            failures.append(f"standard-cell area {area_inside:.3f} um2 differs from {area_reference:.3f} um2")
    gap = power_total - figures["power_mw"]
    verdict = "PASS" if abs(gap) <= POWER_TOLERANCE_MW else "FAIL"
    checks.append((verdict, "power", f"{power_total:.4f} mW", f"{figures['power_mw']:.4f} mW",
                   f"{gap:+.4f} mW", "power_mw of the sign-off report"))
    if verdict == "FAIL":
        failures.append(f"power {power_total:.4f} mW differs from {figures['power_mw']:.4f} mW")

    # Output
    label = args.label or Path(args.def_file).parent.name
    text = render(label, args, names, cells, classes, rules, unit_list, totals, checks,
                  figures, workload_ns, units, graph)
    if args.rst:
        Path(args.rst).write_text(text)
    print(text)
    if args.csv:
        write_csv(args.csv, label, args, names, cells, classes, unit_list, power, totals, workload_ns, checks)
    if failures:
        report_failures(failures)
    print("area_power_breakdown: PASS")


def report_failures(failures):
    for failure in failures[:50]:
        print(f"area_power_breakdown: FAIL {failure}", file=sys.stderr)
    if len(failures) > 50:
        print(f"area_power_breakdown: FAIL and {len(failures) - 50} more", file=sys.stderr)
    sys.exit(1)


def name_pattern(name):
    if "." in name or "/" in name:
        return re.split(r"[./]", name, maxsplit=1)[0] + ".*"
    if SPARE_NAME.match(name):
        return re.sub(r"\d+", "N", re.sub(r"_(tie|diode|flop|inv|nand|nor|andor|buffer|mux|xor)\d*$", "_*", name))
    return re.sub(r"\d+", "N", name)


def render(label, args, names, cells, classes, rules, unit_list, totals, checks, figures, workload_ns, units, graph):
    out = []
    title = f"Area and power of {label}"
    out.append(heading(title))
    out.append(f"Generated by scripts/area_power_breakdown.py from {args.def_file}, "
               f"{args.netlist} and the sign-off run {args.signoff}. "
               f"Energy is the power times the workload of {workload_ns:g} ns.\n")
    out.append(UNIT_RULE + "\n")
    inside = ", ".join(cell_class for cell_class in CLASSES if cell_class not in OUTSIDE_CELL_AREA)
    out.append(f"The standard-cell area of sign-off contains the classes {inside}. "
               "Fill and tap cells and the SRAMs are outside it. "
               "The power total contains every instance.\n")
    used = collections.Counter(cell.name for cell in cells)
    differing = [cell for cell in {cell.name: cell for cell in cells}.values()
                 if cell.liberty_area is not None and abs(cell.liberty_area - cell.area) > 1e-6
                 and not cell.macro and not FILL_MASTER.search(cell.name)]
    if differing:
        out.append("Areas are LEF footprints. The Liberty area of the masters below differs from "
                   "the footprint, so a sum of Liberty areas would miss the sign-off figure.\n")
        rows = [[cell.name, used[cell.name], f"{cell.liberty_area:.4f}", f"{cell.area:.4f}",
                 f"{used[cell.name] * (cell.liberty_area - cell.area):+.1f}"]
                for cell in sorted(differing, key=lambda cell: cell.name)]
        out.append(rst_table(["Master", "Cells", "Liberty (um2)", "Footprint (um2)", "Effect (um2)"],
                             rows, "lrrrr") + "\n")

    # Checks
    out.append(heading("Checks", "-"))
    out.append("The class totals are compared with the sign-off figures.\n")
    out.append(rst_table(["Result", "Quantity", "Classes", "Sign-off", "Difference", "Reference"],
                         [list(check) for check in checks], "llrrrl") + "\n")

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for (cell_class, unit), value in totals.items():
        for target in (by_class[cell_class], by_unit[unit] if cell_class not in OUTSIDE_CELL_AREA else None):
            if target is None:
                continue
            for column in range(6):
                target[column] += value[column]
    area_inside = sum(value[1] for key, value in by_class.items() if key not in OUTSIDE_CELL_AREA)
    count_inside = sum(value[0] for key, value in by_class.items() if key not in OUTSIDE_CELL_AREA)
    power_total = sum(value[5] for value in by_class.values())

    # Area
    out.append(heading("Cell area by class", "-"))
    out.append("The area of every class is the sum of the footprints of its placed masters.\n")
    rows = []
    for cell_class in CLASSES:
        value = by_class.get(cell_class, [0, 0.0])
        share = f"{100 * value[1] / area_inside:.1f}" if cell_class not in OUTSIDE_CELL_AREA else ""
        rows.append([cell_class, value[0], f"{value[1]:.1f}", share])
    rows.append(["standard cells", count_inside, f"{area_inside:.1f}", "100.0"])
    out.append(rst_table(["Class", "Cells", "Area (um2)", "Share (%)"], rows, "lrrr") + "\n")

    drivers = collections.Counter()
    for number, sinks in enumerate(graph.fanout):
        clocked = sum(1 for _, clock in sinks if clock)
        if clocked:
            drivers[classes[number]] += clocked
    out.append("The clock pins of registers, clock gates and SRAMs are driven by these classes.\n")
    rows = [[cell_class, drivers[cell_class]] for cell_class in CLASSES if drivers[cell_class]]
    out.append(rst_table(["Driver class", "Clock pins"], rows, "lr") + "\n")

    unit_names = unit_order({unit for _, unit in totals}, units)
    out.append(heading("Standard-cell area by unit", "-"))
    out.append("The standard-cell area of every unit is split by class below. "
               "Fill cells and SRAMs are left out.\n")
    standard = [cell_class for cell_class in CLASSES if cell_class not in OUTSIDE_CELL_AREA]
    rows = []
    for unit in unit_names:
        value = by_unit.get(unit, [0, 0.0])
        if value[0] == 0:
            continue
        row = [unit, value[0], f"{value[1]:.1f}"]
        for cell_class in standard:
            row.append(f"{totals.get((cell_class, unit), [0, 0.0])[1]:.0f}")
        rows.append(row)
    rows.append(["total", count_inside, f"{area_inside:.1f}"] +
                [f"{by_class.get(cell_class, [0, 0.0])[1]:.0f}" for cell_class in standard])
    out.append(rst_table(["Unit", "Cells", "Area (um2)"] + standard, rows, "l" + "r" * (2 + len(standard))) + "\n")

    # Power
    out.append(heading("Power by class", "-"))
    out.append("The power of every class is the sum of its instances in the sign-off power table.\n")
    rows = []
    for cell_class in CLASSES:
        value = by_class.get(cell_class, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        rows.append([cell_class, f"{value[2]:.3f}", f"{value[3]:.3f}", f"{value[4]:.4f}",
                     f"{value[5]:.3f}", f"{value[5] * workload_ns * 1e-3:.1f}"])
    total = [sum(by_class[key][column] for key in by_class) for column in range(6)]
    rows.append(["total", f"{total[2]:.3f}", f"{total[3]:.3f}", f"{total[4]:.4f}",
                 f"{total[5]:.3f}", f"{total[5] * workload_ns * 1e-3:.1f}"])
    out.append(rst_table(["Class", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Energy (nJ)"],
                         rows, "lrrrrr") + "\n")
    groups = [("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
              ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro")]
    listed = ", ".join(f"{name} {figures[key]:.3f} mW" for key, name in groups if key in figures)
    if listed:
        out.append(f"Sign-off reports its own groups as {listed}.\n")

    out.append(heading("Power by unit", "-"))
    out.append("The power of every unit contains its SRAMs. Fill and antenna cells are under top.\n")
    by_unit_all = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for (cell_class, unit), value in totals.items():
        for column in range(6):
            by_unit_all[unit][column] += value[column]
    rows = []
    for unit in unit_names:
        value = by_unit_all[unit]
        macro = totals.get(("SRAMs", unit), [0, 0.0, 0.0, 0.0, 0.0, 0.0])[5]
        rows.append([unit, f"{value[5]:.3f}", f"{macro:.3f}", f"{value[5] * workload_ns * 1e-3:.1f}",
                     f"{100 * value[5] / power_total:.1f}"])
    rows.append(["total", f"{power_total:.3f}", f"{by_class.get('SRAMs', [0] * 6)[5]:.3f}",
                 f"{power_total * workload_ns * 1e-3:.1f}", "100.0"])
    out.append(rst_table(["Unit", "Total (mW)", "SRAMs (mW)", "Energy (nJ)", "Share (%)"], rows, "lrrrr") + "\n")

    # Masters
    for cell_class in ("clock tree", "repair buffers", "hold delay cells"):
        out.append(heading(f"Masters of the {cell_class}", "-"))
        out.append(f"The {MEMBERS[cell_class]} are counted by master.\n")
        count = collections.Counter()
        area = collections.Counter()
        for number, value in enumerate(classes):
            if value == cell_class:
                count[cells[number].name] += 1
                area[cells[number].name] += cells[number].area
        rows = [[master, count[master], f"{area[master]:.1f}"] for master in sorted(count, key=master_key)]
        out.append(rst_table(["Master", "Cells", "Area (um2)"], rows, "lrr") + "\n")

    out.append(heading("Repair buffers by name", "-"))
    out.append("The repair buffers are counted by the name prefix that the layout tool's repair gave them.\n")
    prefix_masters = collections.defaultdict(collections.Counter)
    for number, value in enumerate(classes):
        if value == "repair buffers":
            prefix = REPAIR_PREFIX.match(names[number]).group(0)
            prefix_masters[prefix][cells[number].name] += 1
    rows = []
    for prefix in sorted(prefix_masters, key=lambda key: -sum(prefix_masters[key].values())):
        ranked = prefix_masters[prefix].most_common()
        masters_text = ", ".join(f"{master.replace('sg13g2_', '')} {number}" for master, number in ranked[:8])
        if len(ranked) > 8:
            masters_text += f", {len(ranked) - 8} more"
        rows.append([prefix + "*", sum(prefix_masters[prefix].values()), masters_text])
    out.append(rst_table(["Prefix", "Cells", "Masters"], rows, "lrl") + "\n")

    # Inventory
    out.append(heading("Name patterns", "-"))
    out.append("Every name pattern of the DEF is listed with the class its cells were put in. "
               "Where a later rule also matched, it is named as overridden.\n")
    inventory = collections.defaultdict(lambda: [0, collections.Counter(), collections.Counter()])
    for number, name in enumerate(names):
        key = (name_pattern(name), classes[number])
        entry = inventory[key]
        entry[0] += 1
        entry[1][cells[number].name] += 1
        for rule in rules[number][1:]:
            if rule != classes[number] and not rule.startswith("clock tree (by"):
                entry[2][rule] += 1
    rows = []
    for (pattern, cell_class), entry in sorted(inventory.items(), key=lambda item: (-item[1][0], item[0])):
        masters_text = ", ".join(f"{master.replace('sg13g2_', '')} {number}"
                                 for master, number in entry[1].most_common(4))
        if len(entry[1]) > 4:
            masters_text += f", {len(entry[1]) - 4} more"
        overridden = ", ".join(f"{rule} {number}" for rule, number in entry[2].most_common())
        rows.append([pattern, cell_class, entry[0], masters_text, overridden])
    out.append(rst_table(["Pattern", "Class", "Cells", "Masters", "Overridden"], rows, "llrll") + "\n")
    return "\n".join(out)


def master_key(name):
    match = re.match(r"(.*?)(\d+)$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def write_csv(path, label, args, names, cells, classes, unit_list, power, totals, workload_ns, checks):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/area_power_breakdown.py from {args.def_file}, "
                     f"{args.netlist} and {args.signoff}\n")
        writer = csv.writer(handle)
        writer.writerow(["layout", "kind", "class", "unit", "key", "cells", "area_um2",
                         "internal_mw", "switching_mw", "leakage_mw", "power_mw", "energy_nj"])
        for (cell_class, unit), value in sorted(totals.items()):
            writer.writerow([label, "class_unit", cell_class, unit, "", value[0], f"{value[1]:.4f}",
                             f"{value[2]:.6f}", f"{value[3]:.6f}", f"{value[4]:.6f}", f"{value[5]:.6f}",
                             f"{value[5] * workload_ns * 1e-3:.6f}"])
        details = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for number, cell_class in enumerate(classes):
            if cell_class in ("clock tree", "repair buffers", "hold delay cells"):
                entries = [("master", cells[number].name)]
                if cell_class == "repair buffers":
                    prefix = REPAIR_PREFIX.match(names[number]).group(0)
                    entries.append(("prefix", prefix + "*"))
                    entries.append(("prefix_master", f"{prefix}*:{cells[number].name}"))
                for kind, key in entries:
                    entry = details[(kind, cell_class, key)]
                    entry[0] += 1
                    entry[1] += cells[number].area
                    entry[2] += power[number][3] * 1e3
        for (kind, cell_class, key), value in sorted(details.items()):
            writer.writerow([label, kind, cell_class, "", key, value[0], f"{value[1]:.4f}",
                             "", "", "", f"{value[2]:.6f}", f"{value[2] * workload_ns * 1e-3:.6f}"])
        for check in checks:
            writer.writerow([label, "check", check[0], "", check[1], "", check[2], "", "", "", check[3], check[4]])


# =============================================================================
# Several layouts
# =============================================================================

def read_csv_rows(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def compare(args):
    layouts = []
    for path in args.compare:
        rows = read_csv_rows(path)
        if not rows:
            sys.exit(f"area_power_breakdown: {path} has no rows")
        layouts.append((rows[0]["layout"], rows))
    labels = [label for label, _ in layouts]
    units = rtl_units(args.rtl)
    difference = f"{labels[1]} - {labels[0]}"

    def gather(rows, kind, key_of, field):
        result = collections.defaultdict(float)
        for row in rows:
            if row["kind"] == kind:
                key = key_of(row)
                if key is not None:
                    result[key] += float(row[field]) if row[field] else 0.0
        return result

    def table(title, intro, key_header, key_of, kind, field, order, digits):
        values = [gather(rows, kind, key_of, field) for _, rows in layouts]
        keys = [key for key in order if any(key in value for value in values)]
        rows = []
        for key in keys:
            numbers = [value.get(key, 0.0) for value in values]
            rows.append([key] + [f"{number:.{digits}f}" for number in numbers] +
                        [f"{numbers[1] - numbers[0]:+.{digits}f}"])
        totals = [sum(value.get(key, 0.0) for key in keys) for value in values]
        rows.append(["total"] + [f"{number:.{digits}f}" for number in totals] +
                    [f"{totals[1] - totals[0]:+.{digits}f}"])
        return (heading(title, "-") + "\n" + intro + "\n\n" +
                rst_table([key_header] + labels + [difference], rows, "l" + "r" * (len(labels) + 1)) + "\n")

    standard = [cell_class for cell_class in CLASSES if cell_class not in OUTSIDE_CELL_AREA]
    inside = lambda row: None if row["class"] in OUTSIDE_CELL_AREA else row["class"]
    unit_inside = lambda row: None if row["class"] in OUTSIDE_CELL_AREA else row["unit"]
    seen_units = {row["unit"] for _, rows in layouts for row in rows if row["kind"] == "class_unit"}
    unit_names = unit_order(seen_units, units)

    out = [heading("Area and power of the compared layouts"),
           f"Generated by scripts/area_power_breakdown.py --compare from {', '.join(args.compare)}. "
           f"The last column is {difference}.\n", UNIT_RULE + "\n"]
    out.append(table("Standard-cell area by class", "The standard-cell area (um2) of every class is listed.",
                     "Class", inside, "class_unit", "area_um2", standard, 0))
    out.append(table("Standard-cell count by class", "The cell count of every class is listed.",
                     "Class", inside, "class_unit", "cells", standard, 0))
    out.append(table("Standard-cell area by unit", "The standard-cell area (um2) of every unit is listed.",
                     "Unit", unit_inside, "class_unit", "area_um2", unit_names, 0))
    out.append(table("Power by class", "The power (mW) of every class is listed.",
                     "Class", lambda row: row["class"], "class_unit", "power_mw", CLASSES, 3))
    out.append(table("Energy by class", "The energy (nJ) per workload of every class is listed.",
                     "Class", lambda row: row["class"], "class_unit", "energy_nj", CLASSES, 1))
    out.append(table("Power by unit", "The power (mW) of every unit, SRAMs included, is listed.",
                     "Unit", lambda row: row["unit"], "class_unit", "power_mw", unit_names, 3))
    out.append(table("Energy by unit", "The energy (nJ) per workload of every unit, SRAMs included, is listed.",
                     "Unit", lambda row: row["unit"], "class_unit", "energy_nj", unit_names, 1))

    # Largest increases
    for field, name, digits in (("area_um2", "area (um2)", 0), ("energy_nj", "energy (nJ)", 1)):
        values = [gather(rows, "class_unit", lambda row: (row["class"], row["unit"]), field)
                  for _, rows in layouts]
        keys = set(values[0]) | set(values[1])
        if field == "area_um2":
            keys = {key for key in keys if key[0] not in OUTSIDE_CELL_AREA}
        changes = sorted(keys, key=lambda key: values[0].get(key, 0.0) - values[1].get(key, 0.0))
        rows = []
        for key in changes[:args.top]:
            numbers = [value.get(key, 0.0) for value in values]
            rows.append([key[0], key[1]] + [f"{number:.{digits}f}" for number in numbers] +
                        [f"{numbers[1] - numbers[0]:+.{digits}f}"])
        out.append(heading(f"Largest increases of {name}", "-"))
        out.append(f"The {args.top} class and unit pairs whose {name.split(' ')[0]} grew most "
                   f"from {labels[0]} to {labels[1]} are listed.\n")
        out.append(rst_table(["Class", "Unit"] + labels + [difference], rows, "ll" + "r" * (len(labels) + 1)) + "\n")

    # Masters
    for cell_class in ("clock tree", "repair buffers"):
        values = [gather(rows, "master", lambda row, c=cell_class: row["key"] if row["class"] == c else None, "cells")
                  for _, rows in layouts]
        keys = sorted(set().union(*values), key=master_key)
        out.append(table(f"Masters of the {cell_class}", f"The {MEMBERS[cell_class]} are counted by master.",
                         "Master", lambda row, c=cell_class: row["key"] if row["class"] == c else None,
                         "master", "cells", keys, 0))
    values = [gather(rows, "prefix", lambda row: row["key"], "cells") for _, rows in layouts]
    keys = sorted(set().union(*values), key=lambda key: -max(value.get(key, 0) for value in values))
    out.append(table("Repair buffers by name", "The repair buffers are counted by name prefix.",
                     "Prefix", lambda row: row["key"], "prefix", "cells", keys, 0))

    text = "\n".join(out)
    if args.rst:
        Path(args.rst).write_text(text)
    print(text)


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", help="routed DEF")
    parser.add_argument("--netlist", help="routed Verilog netlist")
    parser.add_argument("--signoff", help="sign-off run folder (power/instances.tsv, report.json)")
    parser.add_argument("--power", help="power table, instead of the one in --signoff")
    parser.add_argument("--report", help="sign-off report, instead of the one in --signoff")
    parser.add_argument("--cell-area", type=float,
                        help="standard-cell area (um2) to check against where the report has none")
    parser.add_argument("--liberty", action="append", help="standard-cell Liberty (default: typical)")
    parser.add_argument("--sram-liberty", action="append", help="SRAM Liberty (default: every typical one)")
    parser.add_argument("--lef", action="append", help="LEF views for the footprints (default: the kit's)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "scu.sv"), help="top-level RTL with the units")
    parser.add_argument("--label", help="name of the layout in the tables")
    parser.add_argument("--csv", help="write the totals to this CSV file")
    parser.add_argument("--rst", help="write the tables to this file as well")
    parser.add_argument("--compare", nargs="+", metavar="CSV",
                        help="set the CSV files of several layouts side by side")
    parser.add_argument("--top", type=int, default=5, help="largest increases listed with --compare")
    args = parser.parse_args()

    if args.compare:
        if len(args.compare) < 2:
            parser.error("--compare needs two CSV files or more")
        compare(args)
        return
    if not (args.def_file and args.netlist and (args.signoff or (args.power and args.report))):
        parser.error("--def, --netlist and --signoff are needed")
    if not args.signoff:
        args.signoff = str(Path(args.power).parent.parent)
    breakdown(args)


if __name__ == "__main__":
    main()
