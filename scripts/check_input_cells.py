#!/usr/bin/env python3
# =============================================================================
# check_input_cells.py  One buffer beside every input pin
# =============================================================================
"""Check that every input pin drives one port buffer beside it."""

import argparse
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

CLOCKS = {"clk_core", "clk_axi"}

# Inputs without a load (Stonefly-SCU integration notes, section 9)
UNREAD = (
    [f"axi_araddr[{bit}]" for bit in range(2)]
    + [f"axi_awaddr[{bit}]" for bit in range(2)]
    + [f"axi_wdata[{bit}]" for bit in range(4, 32)]
    + [f"axi_wstrb[{bit}]" for bit in range(1, 4)]
)

# Sign-off takes the capacitance 12 % over nominal at the slow corner
SLOW_CAPACITANCE = 1.12


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--cells", default="sg13g2_buf_2 sg13g2_buf_4",
                        help="allowed port buffers, separated by spaces")
    parser.add_argument("--distance", type=float, default=30.0,
                        help="largest distance from pin to buffer, um")
    parser.add_argument("--liberty",
                        default=os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--rc", default=os.path.join(PLATFORM, "setRC.tcl"))
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

def input_capacitances(path):
    """Input pin capacitance of every cell, in fF."""
    capacitance = {}
    cell = pin = direction = None
    value = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin, direction, value = match.group(1), None, None
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
        if match and pin:
            direction = match.group(1)
        match = re.match(r'\s*capacitance\s*:\s*([0-9.eE+-]+)', line)
        if match and pin and value is None:
            value = float(match.group(1))
        if pin and direction == "input" and value is not None:
            capacitance[(cell, pin)] = value * 1000.0
            pin = None
    return capacitance


def cell_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def layer_capacitances(path):
    """Wire capacitance of each routing layer, in fF/um."""
    layers = {}
    for line in open(path):
        match = re.match(r'\s*set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+(\S+)', line)
        if match:
            layers[match.group(1)] = float(match.group(2)) * 1000.0
    return layers


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    units = 1000
    components = {}
    pins = {}
    nets = {}
    section = None
    record = []

    def finish(text):
        if section == "COMPONENTS":
            match = re.match(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text)
            if match:
                name, master, _, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
        elif section == "PINS":
            match = re.match(r'-\s+(\S+)\s+\+\s+NET\s+(\S+).*?DIRECTION\s+(\w+)', text)
            if not match or "+ SPECIAL" in text:
                return
            name, net, direction = match.groups()
            rect = re.search(r'\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
            place = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
            if rect and place:
                layer, x0, y0, x1, y1 = rect.groups()
                px, py = int(place.group(1)), int(place.group(2))
                box = (px + int(x0), py + int(y0), px + int(x1), py + int(y1))
            else:
                layer, box = None, None
            pins[name] = (net, direction, layer, box)
        elif section == "NETS":
            match = re.match(r'-\s+(\S+)', text)
            if not match or match.group(1) not in wanted:
                return
            head = text.split("+", 1)[0]
            terminals = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
            nets[match.group(1)] = (terminals, wires(text, units))

    wanted = set()
    for line in open(path):
        stripped = line.strip()
        if section is None:
            match = re.match(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', stripped)
            if match:
                units = int(match.group(1))
            match = re.match(r'(COMPONENTS|PINS|NETS)\s+\d+', stripped)
            if match:
                section = match.group(1)
                record = []
            continue
        if stripped.startswith("END " + section):
            if record:
                finish(" ".join(record))
            if section == "PINS":
                wanted = {net for net, direction, _, _ in pins.values() if direction == "INPUT"}
            section = None
            continue
        if stripped.startswith("- "):
            if record:
                finish(" ".join(record))
            record = [stripped]
        elif record:
            record.append(stripped)
    return units, components, pins, nets


def wires(text, units):
    """Length of routed wire on each layer, in um."""
    lengths = {}
    if "ROUTED" not in text:
        return lengths
    for piece in re.split(r'\bNEW\b', text.split("ROUTED", 1)[1]):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', piece.split("RECT")[0])
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            lengths[layer] = lengths.get(layer, 0.0) + length / units
            previous = point
    return lengths


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def box_distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def main():
    arguments = parse_arguments()
    allowed = arguments.cells.split()
    capacitance = input_capacitances(arguments.liberty)
    sizes = cell_sizes(arguments.lef)
    layers = layer_capacitances(arguments.rc)
    units, components, pins, nets = read_def(arguments.def_file)

    missing = [cell for cell in allowed if (cell, "A") not in capacitance]
    if missing or not layers or not pins:
        print(f"FAIL  views unreadable: cells {missing}, {len(layers)} layers, {len(pins)} pins")
        return 1
    # The bound is the largest input of the allowed buffers and the wire of
    # the distance limit on the costliest layer.
    wire_per_um = max(layers.values()) * SLOW_CAPACITANCE
    bound = max(capacitance[(cell, "A")] for cell in allowed) + arguments.distance * wire_per_um
    print(f"bound {bound:.1f} fF: largest port buffer input and {arguments.distance:.0f} um "
          f"at {wire_per_um:.3f} fF/um")

    faults = []
    checked = 0
    largest = (0.0, None)
    for name, (net, direction, layer, box) in sorted(pins.items()):
        if direction != "INPUT" or name in CLOCKS:
            continue
        terminals, lengths = nets.get(net, ([], {}))
        loads = [(component, pin) for component, pin in terminals if component != "PIN"]
        if name in UNREAD:
            if loads:
                faults.append(f"{name} is unread but drives {len(loads)} pins")
            continue
        checked += 1
        cells = [(component, pin) + components.get(component, (None, 0, 0, None))
                 for component, pin in loads]
        far = 0.0
        for component, pin, master, x, y, orient in cells:
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cell_box = (x, y, x + round(width * units), y + round(height * units))
            far = max(far, box_distance(box, cell_box) / units if box else math.inf)
        # Every layer is priced as the costliest one. The platform's lower
        # figure for Metal5 leaves out coupling, which extraction finds on
        # the long runs of a far load.
        wire = (sum(lengths.values()) if lengths else far) * wire_per_um
        load = wire + sum(capacitance.get((master, pin), 0.0)
                          for component, pin, master, x, y, orient in cells)
        largest = max(largest, (load, name))

        if len(loads) != 1:
            faults.append(f"{name} drives {len(loads)} pins: "
                          + " ".join(f"{c}/{p}" for c, p in loads[:4]))
        elif cells[0][2] not in allowed:
            faults.append(f"{name} drives {cells[0][0]} ({cells[0][2]}), not a port buffer")
        elif far > arguments.distance:
            faults.append(f"{name} drives {cells[0][0]} at {far:.1f} um from its pin")
        if load > bound:
            faults.append(f"{name} presents {load:.1f} fF")

    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"{checked} inputs checked, {len(UNREAD)} unread, largest pin capacitance "
          f"{largest[0]:.1f} fF ({largest[1]}), {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
