#!/usr/bin/env python3
# =============================================================================
# check_views.py      Hand-off views held to the netlist and layout
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYERS = ["TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_USES = ("POWER", "GROUND")
PIN_COLUMNS = ["name", "direction", "interface", "edge", "layer", "x_um", "y_um", "budget_ns"]
INTERFACES = [f"core{n}" for n in range(8)] + ["memory", "axi", "clock", "reset", "test"]
DETAIL_LINES = 12

# Nominal voltage and temperature of each corner's cell library
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
SETUP_ARCS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_ARCS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_ARCS = {"rising_edge", "falling_edge"}
SCAN_PORTS = ("scan_in", "scan_out")
AXI_CHAIN = 15

# Antenna diodes are no load, and tie cells drive no timed output.
NO_LOAD_CELLS = re.compile(r"antenna")
CONSTANT_CELLS = re.compile(r"tie(hi|lo)")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no module {top}")
    listed = {name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()}

    ports = {}
    declared = set()
    for kind, msb, lsb, names in re.findall(
            r"(?:^|;)\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+)",
            match.group(2)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not re.fullmatch(r"\S+", name):
                raise Unreadable(f"{path}: cannot read the declaration of '{name}'")
            declared.add(name)
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    if not ports:
        raise Unreadable(f"{path}: module {top} declares no ports")
    if declared != listed:
        raise Unreadable(f"{path}: port list and declarations of {top} differ "
                         f"({sorted(declared ^ listed)[:5]})")
    return ports, connections(match.group(2), ports)


def port_bits(expression, buses):
    """Port bits that a connection expression names, whole buses and part selects included."""
    bits = set()
    for escaped, name, msb, lsb in re.findall(
            r"(\\\S+)|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", expression):
        if escaped or name not in buses:
            continue
        if msb and lsb:
            low, high = sorted((int(msb), int(lsb)))
            bits.update(f"{name}[{i}]" for i in range(low, high + 1))
        elif msb:
            bits.add(f"{name}[{msb}]")
        else:
            bits.update(buses[name])
    return bits & buses[None]


def connections(body, ports):
    """Cell types that each port bit reaches."""
    buses = {None: set(ports)}
    for bit in ports:
        buses.setdefault(split_bit(bit)[0], set()).add(bit)
    reached = {}
    for statement in body.split(";"):
        words = statement.split(None, 1)
        if len(words) < 2 or words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            expressions = [("assign", words[1])]
        else:
            expressions = [(words[0], text) for text in re.findall(r"\.\w+\s*\(([^()]*)\)", words[1])]
        for cell, expression in expressions:
            for bit in port_bits(expression, buses):
                reached.setdefault(bit, set()).add(cell)
    return reached


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

def read_lef(path, top):
    text = read_text(path)
    text = re.sub(r"#[^\n]*", " ", text)
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    macros = {}
    stack = []
    pin = layer = None
    position = 0

    def statement():
        nonlocal position
        end = position
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise Unreadable(f"{path}: statement '{' '.join(tokens[position:position + 4])}' has no end")
        words = tokens[position:end]
        position = end + 1
        return words

    def number(word):
        try:
            return float(word)
        except ValueError:
            raise Unreadable(f"{path}: '{word}' is no number")

    while position < len(tokens):
        word = tokens[position]
        block = stack[-1][0] if stack else None
        if word == "END":
            if block in ("PORT", "OBS"):
                stack.pop()
                position += 1
            elif position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY" and not stack:
                position = len(tokens)
            elif stack and position + 1 < len(tokens) and tokens[position + 1] == stack[-1][1]:
                stack.pop()
                position += 2
            else:
                raise Unreadable(f"{path}: unexpected END near token {position}")
        elif word in ("UNITS", "PROPERTYDEFINITIONS") and not stack:
            stack.append((word, word))
            position += 1
        elif word == "MACRO" and not stack:
            name = tokens[position + 1]
            macros[name] = {"size": None, "pins": {}, "obs": {}}
            stack.append(("MACRO", name))
            position += 2
        elif word == "PIN" and block == "MACRO":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macros[stack[-1][1]]["pins"][tokens[position + 1]] = pin
            stack.append(("PIN", tokens[position + 1]))
            position += 2
        elif word == "PORT" and block == "PIN":
            stack.append(("PORT", None))
            layer = None
            position += 1
        elif word == "OBS" and block == "MACRO":
            stack.append(("OBS", None))
            layer = None
            position += 1
        else:
            words = statement()
            macro = macros[stack[0][1]] if stack and stack[0][0] == "MACRO" else None
            if block == "MACRO" and words[0] == "SIZE":
                macro["size"] = (number(words[1]), number(words[3]))
            elif block == "PIN" and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif block in ("PORT", "OBS") and words[0] == "LAYER":
                layer = words[1]
            elif block in ("PORT", "OBS") and words[0] == "RECT":
                values = [number(w) for w in words[1:] if w != "MASK"][-4:]
                if layer is None or len(values) != 4:
                    raise Unreadable(f"{path}: rectangle without layer or corners")
                shape = (layer, min(values[0], values[2]), min(values[1], values[3]),
                         max(values[0], values[2]), max(values[1], values[3]))
                if block == "PORT":
                    pin["shapes"].append(shape)
                else:
                    macro["obs"].setdefault(layer, []).append(shape[1:])
            elif block == "PORT" and words[0] == "POLYGON":
                raise Unreadable(f"{path}: polygon pin shapes are not compared")
    if stack:
        raise Unreadable(f"{path}: {stack[-1][0]} {stack[-1][1] or ''} is not closed")
    if top not in macros:
        raise Unreadable(f"{path}: no MACRO {top}")
    if macros[top]["size"] is None or not macros[top]["pins"]:
        raise Unreadable(f"{path}: MACRO {top} has no size or no pins")
    return macros[top]


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    tokens = []
    for match in re.finditer(r'(\s+|\\\r?\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)|(.)',
                             text, re.S):
        if match.group(5) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}: stray '{match.group(5)}' on line {line}")
        if match.group(1) is None:
            word = match.group(2)
            tokens.append(word[1:-1] if word else match.group(0))
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(tokens) or tokens[position] != word:
            found = tokens[position] if position < len(tokens) else "the end of the file"
            raise Unreadable(f"{path}: expected '{word}', found '{found}'")
        position += 1

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                start = position
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    position += 1
                group.attributes[name] = " ".join(tokens[start:position])
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position])
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise Unreadable(f"{path}: cannot read the statement '{name}'")

    root = Group("", [])
    body(root)
    if position != len(tokens) or len(root.children("library")) != 1:
        raise Unreadable(f"{path}: no single library group")
    library = root.children("library")[0]
    header = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    library.header = header.group(1) if header else ""
    return library


def liberty_cell(path, top):
    library = read_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].arguments != [top]:
        raise Unreadable(f"{path}: holds {[c.arguments for c in cells]}, not the one cell {top}")
    cell = cells[0]
    types = {}
    for group in library.children("type"):
        try:
            types[group.arguments[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        except (KeyError, ValueError, IndexError):
            raise Unreadable(f"{path}: bus type {group.arguments} has no bit range")

    ports, clocks, faults = {}, set(), []
    arcs, pins = {}, {}
    members = [(pin, None) for pin in cell.children("pin")]
    members += [(pin, bus) for bus in cell.children("bus") for pin in bus.children("pin")]
    for group, bus in members:
        direction = group.attributes.get("direction")
        if direction is None and bus is not None:
            direction = bus.attributes.get("direction")
        if direction is None:
            raise Unreadable(f"{path}: pin {group.arguments} has no direction")
        ports[group.arguments[0]] = direction
        if group.attributes.get("clock") == "true":
            clocks.add(group.arguments[0])
        try:
            capacitance = float(group.attributes.get("capacitance", "0"))
        except ValueError:
            raise Unreadable(f"{path}: pin {group.arguments[0]} has no numeric capacitance")
        pin = pins[group.arguments[0]] = {"capacitance": capacitance, "arcs": set()}
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            arcs[kind] = arcs.get(kind, 0) + 1
            pin["arcs"].add((kind, timing.attributes.get("related_pin")))
    for bus in cell.children("bus"):
        name = bus.arguments[0]
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            raise Unreadable(f"{path}: bus {name} has no bus type")
        low, high = sorted(types[kind])
        indices = {split_bit(p.arguments[0])[1] for p in bus.children("pin")}
        if indices != set(range(low, high + 1)):
            faults.append(f"bus {name} is typed [{types[kind][0]}:{types[kind][1]}] "
                          f"but holds bits {sorted(indices, key=str)[:8]}")
    supplies = {p.arguments[0]: p.attributes.get("pg_type") for p in cell.children("pg_pin")}
    try:
        nominal = (float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"]))
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: no nominal voltage and temperature")
    return {"ports": ports, "clocks": clocks, "supplies": supplies, "arcs": arcs, "faults": faults,
            "pins": pins, "library": library.arguments[0] if library.arguments else "",
            "header": library.header, "nominal": nominal}


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

def port_pattern(pattern):
    """Port name pattern as a regular expression, with brackets taken literally."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))


def read_sdc(paths, ports):
    """Input ports that a mode holds constant, or leaves out of setup or hold."""
    exempt = {"constant": set(), "setup": set(), "hold": set()}
    for path in paths:
        command = ""
        for line in read_text(path).splitlines():
            if not command and line.lstrip().startswith("#"):
                continue
            command += line.rstrip("\\") + " "
            if command.count("{") != command.count("}") or command.count("[") != command.count("]"):
                continue
            command, words = "", command.split()
            if not words or words[0] not in ("set_case_analysis", "set_false_path"):
                continue
            text = " ".join(words)
            if words[0] == "set_false_path" and re.search(r"\s-(to|through|rise_to|fall_to)\s", text):
                continue
            target = re.search(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", text)
            if target is None:
                if "get_ports" in text:
                    raise Unreadable(f"{path}: cannot read the ports of '{text}'")
                continue
            names = set()
            for pattern in target.group(1).strip("{}").split():
                matched = {port for port in ports if port_pattern(pattern).fullmatch(port)}
                if not matched:
                    raise Unreadable(f"{path}: '{pattern}' in '{text}' names no port")
                names |= matched
            if words[0] == "set_case_analysis":
                exempt["constant"] |= names
            elif "-from" in words and target.start() > text.index("-from"):
                kinds = [kind for kind in ("setup", "hold") if f"-{kind}" in words] or ["setup", "hold"]
                for kind in kinds:
                    exempt[kind] |= names
    return exempt


# -----------------------------------------------------------------------------
# Pin file
# -----------------------------------------------------------------------------

def read_pin_file(path):
    text = read_text(path)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != PIN_COLUMNS:
        raise Unreadable(f"{path}: the columns are not {','.join(PIN_COLUMNS)}")
    pins = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(PIN_COLUMNS):
            raise Unreadable(f"{path}: row {number} has {len(row)} fields")
        entry = dict(zip(PIN_COLUMNS, row))
        try:
            entry["x_um"] = float(entry["x_um"])
            entry["y_um"] = float(entry["y_um"])
            entry["budget_ns"] = float(entry["budget_ns"]) if entry["budget_ns"] else None
        except ValueError:
            raise Unreadable(f"{path}: row {number} ({row[0]}) has a field that is no number")
        if entry["name"] in pins:
            raise Unreadable(f"{path}: {entry['name']} is listed twice")
        pins[entry["name"]] = entry
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


# -----------------------------------------------------------------------------
# Routed DEF
# -----------------------------------------------------------------------------

# Pin shapes are given around the pin's place, turned by its orientation.
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def def_section(text, path, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        raise Unreadable(f"{path}: no {name} section")
    return text[start.end():end]


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    corners = [int(v) for v in re.findall(r"-?\d+", die.group(1))]
    layout = {"dbu": int(units.group(1)),
              "die": (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2])),
              "pins": {}, "straps": {}}

    for statement in def_section(text, path, "PINS").split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        statement = " ".join(words)
        if "+ POLYGON" in statement:
            raise Unreadable(f"{path}: pin {name} has a polygon, which is not compared")
        head, *ports = statement.split("+ PORT")
        direction = re.search(r"\+ DIRECTION (\w+)", head)
        use = re.search(r"\+ USE (\w+)", head)
        pin = {"direction": direction.group(1) if direction else None,
               "use": use.group(1) if use else "SIGNAL", "shapes": []}
        for port in ports or [head]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place or place.group(3) not in ORIENT:
                raise Unreadable(f"{path}: pin {name} has no place or orientation")
            x, y = int(place.group(1)), int(place.group(2))
            a, b, c, d = ORIENT[place.group(3)]
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?: [A-Z]+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = [int(v) for v in corners]
                points = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
                pin["shapes"].append((layer, min(p[0] for p in points), min(p[1] for p in points),
                                      max(p[0] for p in points), max(p[1] for p in points)))
        if not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
        layout["pins"][name] = pin

    # Supply straps on the supply layer, as (x1, y1, x2, y2)
    for statement in def_section(text, path, "SPECIALNETS").split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        statement = " ".join(statement.split())
        for width, first, second in re.findall(
                rf"(?:ROUTED|NEW) {SUPPLY_LAYER} (\d+)(?: \+ \w+ \w+)* \( (\S+ \S+)[^)]*\) \( (\S+ \S+)[^)]*\)",
                statement):
            x1, y1 = [int(v) for v in first.split()]
            x2, y2 = [int(v) if v != "*" else int(p) for v, p in zip(second.split(), first.split())]
            half = int(width) // 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            layout["straps"].setdefault(words[1], []).append(box)
    return layout


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = 0

    def check(self, what, details):
        print(f"{'FAIL' if details else 'PASS'}  {what}")
        for line in details[:DETAIL_LINES]:
            print(f"      {line}")
        if len(details) > DETAIL_LINES:
            print(f"      and {len(details) - DETAIL_LINES} more")
        self.faults += bool(details)


def buses(ports):
    found = {}
    for name in ports:
        base, index = split_bit(name)
        found.setdefault(base, set())
        if index is not None:
            found[base].add(index)
    return found


def describe(indices):
    if not indices:
        return "one bit"
    if indices == set(range(min(indices), max(indices) + 1)):
        return f"[{max(indices)}:{min(indices)}]"
    return f"bits {sorted(indices)}"


def compare_ports(ports, reference):
    details = []
    ours, theirs = buses(ports), buses(reference)
    for base in sorted(set(ours) | set(theirs)):
        if base not in ours:
            details.append(f"{base} {describe(theirs[base])} is missing")
        elif base not in theirs:
            details.append(f"{base} {describe(ours[base])} is not in the netlist")
        elif ours[base] != theirs[base]:
            details.append(f"{base} is {describe(ours[base])}, in the netlist {describe(theirs[base])}")
    for name in sorted(set(ports) & set(reference)):
        if ports[name].lower() != reference[name].lower():
            details.append(f"{name} is {ports[name].lower()}, in the netlist {reference[name]}")
    return details


def um(value):
    return f"{value:.3f}"


def edge_of(box, die):
    x1, y1, x2, y2 = box
    for edge, touches in (("west", x1 == die[0]), ("east", x2 == die[2]),
                          ("south", y1 == die[1]), ("north", y2 == die[3])):
        if touches:
            return edge
    return "none"


def clock_of(port):
    """Clock that a data port is timed on: the AXI4-Lite port and chain 15 run on clk_axi."""
    base, index = split_bit(port)
    if base.startswith("axi_") or base in ("irq_err", "rst_axi_n") or (base in SCAN_PORTS and index == AXI_CHAIN):
        return "clk_axi"
    return "clk_core"


def natural(port):
    base, index = split_bit(port)
    return (base, -1 if index is None else index)


def listing(ports):
    """Port bits written as buses with ranges of consecutive bits."""
    names = []
    for base, indices in sorted(buses(ports).items()):
        runs = []
        for index in sorted(indices):
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        if not runs:
            names.append(base)
        for low, high in reversed(runs):
            names.append(f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]")
    return ", ".join(names)


def loads(cells):
    return {cell for cell in cells if not NO_LOAD_CELLS.search(cell)}


def drivers(cells):
    return {cell for cell in cells if not CONSTANT_CELLS.search(cell)}


def has_arc(pin, kinds, clock):
    return any(kind in kinds and related == clock for kind, related in pin["arcs"])


def model_names(path, model, shift):
    details = []
    stem = Path(path).stem
    corner = stem.rsplit("_", 1)[-1]
    if model["library"] != stem:
        details.append(f"library {model['library']} is not named after its file")
    if corner not in CORNERS:
        details.append(f"the name ends in no corner of {', '.join(CORNERS)}")
    elif model["nominal"] != CORNERS[corner]:
        details.append(f"nominal {model['nominal'][0]} V {model['nominal'][1]} C, "
                       f"the {corner} corner is {CORNERS[corner][0]} V {CORNERS[corner][1]} C")
    if stem.endswith(f"_shift_{corner}") != shift:
        details.append(f"given as a {'shift' if shift else 'functional'} model, named as the other mode")
    lines = [line.strip(" *") for line in model["header"].splitlines() if line.strip(" *=")]
    if not lines or not lines[0].startswith(Path(path).name):
        details.append("the header does not name the file")
    if ("scan shift" in model["header"].lower()) != shift:
        details.append(f"the header {'does not name' if shift else 'names'} the scan shift mode")
    return details


def model_arcs(model, netlist, reached, exempt, required):
    """Inputs against the netlist's loads, outputs against its drivers."""
    details = []
    for port in sorted(set(netlist) & set(model["pins"]) - model["clocks"] - required, key=natural):
        pin = model["pins"][port]
        clock = clock_of(port)
        if netlist[port] == "input":
            if not loads(reached.get(port, ())):
                if pin["arcs"]:
                    details.append(f"{port} has arcs but no load in the netlist")
                continue
            if port in exempt["constant"]:
                continue
            if pin["capacitance"] <= 0:
                details.append(f"{port} is loaded in the netlist but has no pin capacitance")
            for kind, arcs in (("setup", SETUP_ARCS), ("hold", HOLD_ARCS)):
                if port not in exempt[kind] and not has_arc(pin, arcs, clock):
                    details.append(f"{port} is loaded in the netlist but has no {kind} arc to {clock}")
        elif drivers(reached.get(port, ())) and not has_arc(pin, OUTPUT_ARCS, clock):
            details.append(f"{port} is driven in the netlist but has no clock-to-output arc from {clock}")
    return details


def required_connections(netlist, reached, required):
    """Ports that must be loaded or driven, whatever the models hold."""
    details = [f"{port} is no port of the netlist" for port in sorted(required - set(netlist), key=natural)]
    for port in sorted(required & set(netlist), key=natural):
        if netlist[port] == "input" and not loads(reached.get(port, ())):
            details.append(f"{port} has no load in the netlist")
        elif netlist[port] != "input" and not drivers(reached.get(port, ())):
            details.append(f"{port} has no driver in the netlist")
    return details


def required_arcs(path, model, required):
    """Ports that must be timed in a model, whatever the netlist holds."""
    details = []
    for port in sorted(required & set(model["pins"]), key=natural):
        pin = model["pins"][port]
        clock = clock_of(port)
        if model["ports"][port] == "input":
            missing = [kind for kind, arcs in (("setup", SETUP_ARCS), ("hold", HOLD_ARCS))
                       if not has_arc(pin, arcs, clock)]
            if pin["capacitance"] <= 0:
                details.append(f"{port} has no pin capacitance in {Path(path).name}")
        else:
            missing = [] if has_arc(pin, OUTPUT_ARCS, clock) else ["clock-to-output"]
        if missing:
            details.append(f"{port} has no {' or '.join(missing)} arc to {clock} in {Path(path).name}")
    return details


def compare_lef_frame(path, earlier, top):
    ours = read_lef(path, top)
    theirs = read_lef(earlier, top)
    details = []
    if ours["size"] != theirs["size"]:
        details.append(f"SIZE {ours['size']} against {theirs['size']}")
    for name in sorted(set(ours["pins"]) ^ set(theirs["pins"]), key=natural):
        details.append(f"pin {name} is in {'this' if name in ours['pins'] else 'the earlier'} LEF alone")
    for name in sorted(set(ours["pins"]) & set(theirs["pins"]), key=natural):
        mine, other = ours["pins"][name], theirs["pins"][name]
        for key in ("direction", "use"):
            if mine[key] != other[key]:
                details.append(f"{name}: {key.upper()} {mine[key]} against {other[key]}")
        if sorted(mine["shapes"]) != sorted(other["shapes"]):
            details.append(f"{name}: shapes {sorted(mine['shapes'])[:2]} against {sorted(other['shapes'])[:2]}")
    for layer in sorted(set(ours["obs"]) | set(theirs["obs"])):
        if sorted(ours["obs"].get(layer, [])) != sorted(theirs["obs"].get(layer, [])):
            details.append(f"obstruction on {layer} differs")
    return details


def compare_pin_places(path, earlier, top):
    ours = read_pin_file(path)
    theirs = read_pin_file(earlier)
    details = []
    for name in sorted(set(ours) ^ set(theirs), key=natural):
        details.append(f"{name} is in {'this' if name in ours else 'the earlier'} pin file alone")
    for name in sorted(set(ours) & set(theirs), key=natural):
        for column in PIN_COLUMNS:
            if column != "budget_ns" and ours[name][column] != theirs[name][column]:
                details.append(f"{name}: {column} {ours[name][column]} against {theirs[name][column]}")
    order = [name for name in ours if name in theirs]
    if order != [name for name in theirs if name in ours]:
        details.append("the pins are listed in another order")
    return details


def main():
    parser = argparse.ArgumentParser(description="Hand-off views held to the netlist and the routed DEF")
    parser.add_argument("--top", default="scu")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, nargs="+", help="functional timing models")
    parser.add_argument("--shift-lib", nargs="+", default=[], help="scan shift timing models")
    parser.add_argument("--func-sdc", required=True, nargs="+")
    parser.add_argument("--shift-sdc", nargs="+", default=[])
    parser.add_argument("--loaded", action="extend", nargs="+", default=[],
                        help="inputs that must be loaded and have setup and hold arcs in every functional model")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--same-as", metavar="DIR",
                        help="an earlier release's views, whose LEF and pin file these must equal")
    parser.add_argument("--frame-as", metavar="DIR", action="extend", nargs="+", default=[],
                        help="earlier releases' views, whose LEF size, pin shapes and obstructions, "
                             "and pin file but for the budgets, these must equal")
    arguments = parser.parse_args()
    if arguments.shift_lib and not arguments.shift_sdc:
        parser.error("--shift-lib needs --shift-sdc")
    report = Report()

    try:
        netlist, reached = read_netlist(arguments.netlist, arguments.top)
        layout = read_def(arguments.def_file)
        lef = read_lef(arguments.lef, arguments.top)
        pin_file = read_pin_file(arguments.pins)
        modes = {"func": (arguments.lib, read_sdc(arguments.func_sdc, netlist), set(arguments.loaded)),
                 "shift": (arguments.shift_lib, read_sdc(arguments.shift_sdc, netlist),
                           {port for port in netlist if split_bit(port)[0] in SCAN_PORTS})}
        liberty = {path: liberty_cell(path, arguments.top) for paths, _, _ in modes.values() for path in paths}
    except Unreadable as error:
        print(f"FAIL  cannot read {error}")
        print("check_views: a view could not be read")
        return 2

    dbu = layout["dbu"]
    die = layout["die"]
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USES}
    def_ports = {name: pin["direction"] for name, pin in signals.items()}
    print(f"      {len(netlist)} signal ports in {len(buses(netlist))} buses and single bits")

    # Ports of every view against the netlist
    report.check(f"{Path(arguments.def_file).name}: ports against the netlist",
                 compare_ports(def_ports, netlist))
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    report.check(f"{Path(arguments.lef).name}: ports against the netlist",
                 compare_ports({n: p["direction"] or "none" for n, p in lef_signals.items()}, netlist))
    clock_pins = {n for n, p in pin_file.items() if p["interface"] == "clock"}
    unloaded = {port for port, kind in netlist.items() if kind == "input" and not loads(reached.get(port, ()))}
    print(f"NOTE  {len(unloaded)} inputs have no load in the netlist: {listing(unloaded) or 'none'}")
    for mode, (paths, exempt, required) in modes.items():
        if not paths:
            continue
        print(f"      {mode} constraints hold {listing(exempt['constant']) or 'no port'} constant "
              f"and check no hold from {listing(exempt['hold'] - exempt['constant']) or 'any port'}")
        details = required_connections(netlist, reached, required)
        for path in paths:
            details += required_arcs(path, liberty[path], required)
        if mode == "func" and not required:
            print("      no input is named that must be loaded and timed")
        elif mode == "func":
            report.check(f"loaded with setup and hold arcs in every functional model: {listing(required)}",
                         details)
        else:
            report.check("scan ports loaded or driven and timed in every shift model", details)

        for path in paths:
            model = liberty[path]
            name = Path(path).name
            details = compare_ports(model["ports"], netlist) + model["faults"]
            if set(model["supplies"]) != set(SUPPLIES):
                details.append(f"supply pins are {sorted(model['supplies'])}, not {sorted(SUPPLIES)}")
            if model["clocks"] != clock_pins:
                details.append(f"clock pins are {sorted(model['clocks'])}, the pin file has {sorted(clock_pins)}")
            report.check(f"{name}: ports against the netlist", details)
            summary = ", ".join(f"{kind} {count}" for kind, count in sorted(model["arcs"].items()))
            print(f"      {sum(model['arcs'].values())} arcs: {summary}")
            report.check(f"{name}: library, corner and mode names", model_names(path, model, mode == "shift"))
            report.check(f"{name}: arcs against the netlist's loads and drivers",
                         model_arcs(model, netlist, reached, exempt, required))
    report.check(f"{Path(arguments.pins).name}: ports against the netlist",
                 compare_ports({n: p["direction"] for n, p in pin_file.items()}, netlist))

    # Abstract and pin file of an earlier release, for a change in metal alone
    if arguments.same_as:
        for path in (arguments.lef, arguments.pins):
            earlier = Path(arguments.same_as) / Path(path).name
            details = []
            if not earlier.is_file():
                details.append(f"{earlier} does not exist")
            else:
                ours = Path(path).read_text().splitlines()
                theirs = earlier.read_text().splitlines()
                for number, (mine, other) in enumerate(zip(ours, theirs), 1):
                    if mine != other:
                        details.append(f"line {number} differs: {mine[:60]!r} against {other[:60]!r}")
                        break
                if len(ours) != len(theirs):
                    details.append(f"{len(ours)} lines against {len(theirs)}")
            report.check(f"{Path(path).name} equals {earlier}", details)

    # Frame of an earlier release: size, pins and obstructions of the LEF, and
    # every column of the pin file but the budget
    for frame in arguments.frame_as:
        for path, compare in ((arguments.lef, compare_lef_frame), (arguments.pins, compare_pin_places)):
            earlier = Path(frame) / Path(path).name
            try:
                details = compare(path, earlier, arguments.top)
            except Unreadable as error:
                details = [f"cannot read {error}"]
            report.check(f"{Path(path).name}: frame equals {earlier}", details)

    # Outline and pin shapes of the LEF against the DEF
    details = []
    size = (round(lef["size"][0] * dbu), round(lef["size"][1] * dbu))
    if size != (die[2] - die[0], die[3] - die[1]):
        details.append(f"SIZE {lef['size'][0]} BY {lef['size'][1]} is not the die area")
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        ours = sorted((s[0], *[round(v * dbu) for v in s[1:]]) for s in lef["pins"][name]["shapes"])
        theirs = sorted(layout["pins"][name]["shapes"])
        if ours != theirs:
            details.append(f"{name}: LEF {ours[:2]}, DEF {theirs[:2]} (in database units)")
    report.check(f"{Path(arguments.lef).name}: outline and pin shapes against the DEF", details)

    # Obstructions and supply pins of the LEF
    details = []
    full = (0, 0, size[0], size[1])
    for layer in BLOCKED_LAYERS:
        boxes = [tuple(round(v * dbu) for v in box) for box in lef["obs"].get(layer, [])]
        if not any(b[0] <= full[0] and b[1] <= full[1] and b[2] >= full[2] and b[3] >= full[3] for b in boxes):
            details.append(f"{layer} is not obstructed over the whole block")
    for layer in FREE_LAYERS:
        if layer in lef["obs"]:
            details.append(f"{layer} is obstructed, but belongs to the top level")
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            details.append(f"no supply pin {name} with USE {use}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            details.append(f"{name} has shapes on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        boxes = [tuple(round(v * dbu) for v in shape[1:]) for shape in pin["shapes"]]
        straps = layout["straps"].get(name, [])
        if not straps:
            details.append(f"the DEF has no {SUPPLY_LAYER} strap of {name}")
        for strap in straps:
            if not any(b[0] <= strap[0] and b[1] <= strap[1] and b[2] >= strap[2] and b[3] >= strap[3]
                       for b in boxes):
                details.append(f"{name} strap at x {um((strap[0] + strap[2]) / 2 / dbu)} um is no pin")
        print(f"      {name}: {len(straps)} {SUPPLY_LAYER} straps, {len(boxes)} pin shapes")
    report.check(f"{Path(arguments.lef).name}: obstructions and supply pins", details)

    # Pin file against the DEF's pin shapes
    details = []
    for name in sorted(set(pin_file) & set(signals)):
        entry = pin_file[name]
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            details.append(f"{name} has {len(shapes)} shapes in the DEF")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = (x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu
        place = (entry["layer"], um(entry["x_um"]), um(entry["y_um"]), entry["edge"])
        truth = (layer, um(x), um(y), edge_of(shapes[0][1:], die))
        if place != truth:
            details.append(f"{name} at ({place[1]}, {place[2]}) on {place[0]}, {place[3]} edge; "
                           f"the DEF has ({truth[1]}, {truth[2]}) on {truth[0]}, {truth[3]} edge")
    for name, entry in sorted(pin_file.items()):
        if entry["interface"] not in INTERFACES:
            details.append(f"{name} has no known interface ({entry['interface']})")
        elif (entry["budget_ns"] is None) != (entry["interface"] == "clock"):
            details.append(f"{name} ({entry['interface']}) "
                           f"{'has no' if entry['budget_ns'] is None else 'has a'} budget")
    report.check(f"{Path(arguments.pins).name}: places and budgets against the DEF", details)

    print(f"check_views: {report.faults} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
