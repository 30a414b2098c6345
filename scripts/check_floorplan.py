#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Placed layout held to the floorplan and scan plan
# =============================================================================

import argparse
import math
import os
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
EAST_KEEPOUT_UM = 150.0
WEST_BAND_SHARE = 0.24
TOP_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_[12]$")
PASS_THROUGH = {"sg13g2_buf": ("A", "X", 0), "sg13g2_dlygate": ("A", "X", 0),
                "sg13g2_inv": ("A", "Y", 1)}
FILL = re.compile(r"^sg13g2_(fill|decap|antenna)")
BUFFER_LIKE = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(FLOW_\w+)\s*[?:]?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [float(v) / design["dbu"] for v in die.groups()]

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((float(x), float(y), int(count_x) * float(step_x)))

    design["tracks"] = []
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([\w ]+?) ;",
                             text, re.M):
        axis, _, _, step, layers = match.groups()
        for layer in layers.split():
            design["tracks"].append((axis, float(step) / design["dbu"], layer))

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = None
        if place:
            location = (float(place.group(2)) / design["dbu"],
                        float(place.group(3)) / design["dbu"], place.group(4))
            design.setdefault("fixed", set())
            if place.group(1) == "FIXED":
                design["fixed"].add(words[1])
        design["components"][words[1]] = (words[2], location)

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        design["pins"][name] = (
            layer.group(1) if layer else None,
            (float(place.group(1)) / design["dbu"], float(place.group(2)) / design["dbu"])
            if place else None)

    design["nets"] = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        members = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][name] = members
        if re.search(r"\b(Metal[6-9]|TopMetal\d)\b", statement):
            design.setdefault("high_routes", []).append(name)
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = 0

    def check(self, passed, what):
        print(f"{'PASS' if passed else 'FAIL'}  {what}")
        if not passed:
            self.faults += 1


def core_box(design):
    rows = design["rows"]
    dbu = design["dbu"]
    left = min(r[0] for r in rows) / dbu
    bottom = min(r[1] for r in rows) / dbu
    right = max(r[0] + r[2] for r in rows) / dbu
    top = max(r[1] for r in rows) / dbu + 3.78
    return left, bottom, right, top


def check_outline(design, sizes, settings, report, core, stage):
    left, bottom, right, top = core
    width, height = right - left, top - bottom
    aspect = float(settings["FLOW_ASPECT"])
    report.check(abs(height / width - aspect) <= 0.01 * aspect,
                 f"aspect {height / width:.3f} against {aspect}")

    cell_area = macro_area = 0.0
    for master, _ in design["components"].values():
        if FILL.match(master):
            continue
        w, h = sizes[master]
        if master.startswith("RM_"):
            macro_area += w * h
        else:
            cell_area += w * h
    area = width * height
    growth = float(settings["FLOW_CELL_GROWTH"])
    target = float(settings["FLOW_UTILIZATION"])
    placed = 100 * (cell_area + macro_area) / area
    planned = 100 * (cell_area * (1 + growth) + macro_area) / area
    print(f"      core {width:.1f} x {height:.1f} um, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, placed {placed:.1f}%")
    # Before the tree the placed cells must leave the allowance free; once
    # routed, the block sits at the target itself.
    if stage == "routed":
        report.check(abs(placed - target) <= 2.0,
                     f"utilization {placed:.1f}% against {target:.0f}%")
    else:
        report.check(target - 100 * growth * cell_area / area - 2.0 <= placed <= target,
                     f"utilization {placed:.1f}% with room for the {100 * growth:.0f}% cell allowance "
                     f"({planned:.1f}% with it) against {target:.0f}%")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design["components"].items():
        if not master.startswith("RM_") or location is None:
            continue
        x, y, orientation = location
        w, h = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            w, h = h, w
        boxes[name] = (x, y, x + w, y + h, orientation)
    return boxes


def check_macros(design, sizes, report, core):
    left, bottom, right, top = core
    height = top - bottom
    boxes = macro_boxes(design, sizes)
    report.check(len(boxes) == 10, f"{len(boxes)} SRAMs placed")
    for name, (x0, y0, x1, y1, orientation) in sorted(boxes.items()):
        report.check(ORIENTATIONS.get(orientation) in ("R0", "MX"),
                     f"{name} orientation {ORIENTATIONS.get(orientation, orientation)}")
        if y1 > bottom + height / 3:
            report.check(x1 <= right - EAST_KEEPOUT_UM + 0.01,
                         f"{name} keeps {right - x1:.1f} um from the east edge")
        report.check(x0 >= left + WEST_BAND_SHARE * (right - left) - 0.01,
                     f"{name} stays out of the west band")


# Thirds of the east edge, counted from the south
THIRDS = {"south": 0, "middle": 1, "north": 2}


def check_pins(design, report, memory_third):
    x0, y0, x1, y1 = design["die"]
    height = y1 - y0
    middle = (x0 + x1) / 2
    pins = design["pins"]
    groups = {"clock": [], "axi": [], "test": []}
    for name, (layer, place) in sorted(pins.items()):
        if place is None:
            report.check(False, f"{name} is placed")
            continue
        x, y = place
        core = re.match(r"core(\d)_", name)
        if core:
            index = int(core.group(1))
            upper = y1 - index * height / 8
            lower = y1 - (index + 1) * height / 8
            if not (abs(x - x0) < 1 and lower <= y <= upper and layer == "Metal3"):
                report.check(False, f"{name} at ({x:.1f}, {y:.1f}) on {layer}, "
                                    f"not in the west eighth of core {index} on Metal3")
        elif name.startswith("mem_"):
            low = THIRDS[memory_third] * height / 3
            if not (abs(x - x1) < 1 and low <= y - y0 <= low + height / 3
                    and layer == "Metal3"):
                report.check(False, f"{name} at ({x:.1f}, {y:.1f}) on {layer}, "
                                    f"not in the east {memory_third} third on Metal3")
        else:
            if name in ("clk_core", "clk_axi", "rst_core_n", "rst_axi_n"):
                group = "clock"
            elif name.startswith("axi_") or name == "irq_err":
                group = "axi"
            else:
                group = "test"
            groups[group].append(x)
            if not (abs(y - y0) < 1 and layer in ("Metal2", "Metal4")):
                report.check(False, f"{name} at ({x:.1f}, {y:.1f}) on {layer}, "
                                    f"not on the south edge on Metal2 or Metal4")
    report.check(True, f"{len(pins)} signal pins held to their edges (faults above)")
    clock = groups["clock"]
    report.check(len(clock) == 4 and max(abs(x - middle) for x in clock) <= 50,
                 "clocks and resets at the middle of the south edge")
    report.check(bool(groups["axi"]) and min(groups["axi"]) > max(clock),
                 "AXI4-Lite and irq_err east of the clocks")
    report.check(bool(groups["test"]) and max(groups["test"]) < min(clock),
                 "test pins west of the clocks")


# Channels in their order along the edge: north to south on the west and
# east edges, west to east on the south edge
CHANNEL_ORDER = {"core": ["req", "snp", "rsp", "wd", "rd"], "mem": ["req", "wd", "rd"],
                 "axi": ["aw", "w", "b", "ar", "r", "irq"],
                 "test": ["scan_en", "test_mode", "scan_in", "scan_out"]}


def pin_channel(name):
    match = re.match(r"^(core\d|mem)_(req|snp|rsp|wd|rd)_", name)
    if match:
        return match.group(1), match.group(2)
    match = re.match(r"^axi_(aw|ar|w|b|r)", name)
    if match:
        return "axi", match.group(1)
    if name == "irq_err":
        return "axi", "irq"
    match = re.match(r"^(scan_en|test_mode|scan_in|scan_out)\b", name)
    if match:
        return "test", match.group(1)
    return None


def check_pin_order(design, report):
    along = {}
    for name, (layer, place) in design["pins"].items():
        if place is None or pin_channel(name) is None:
            continue
        x, y = place
        along[name] = x if pin_channel(name)[0] in ("axi", "test") else -y

    buses = {}
    for name in along:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), along[name]))
    out_of_order = []
    for base, bits in sorted(buses.items()):
        positions = [position for _, position in sorted(bits)]
        if any(b <= a for a, b in zip(positions, positions[1:])):
            out_of_order.append(base)
            report.check(False, f"{base} does not run in index order from bit 0")
    report.check(not out_of_order,
                 f"{len(buses) - len(out_of_order)} of {len(buses)} buses in index order from bit 0")

    interfaces = {}
    for name, position in along.items():
        interface, channel = pin_channel(name)
        interfaces.setdefault(interface, []).append((position, channel))
    for interface, pins in sorted(interfaces.items()):
        runs = []
        for _, channel in sorted(pins):
            if not runs or runs[-1] != channel:
                runs.append(channel)
        expected = [c for c in CHANNEL_ORDER[re.sub(r"\d", "", interface)] if c in runs]
        report.check(runs == expected,
                     f"{interface} channels {' '.join(runs)} against {' '.join(expected)}")


# Contents of a spare cluster, and the registers beside which the named
# clusters sit (chain 15 holds the clk_axi flip-flops)
SPARE_CELLS = {"sg13g2_sdfrbpq_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
               "sg13g2_a21o_1": 1, "sg13g2_xor2_1": 1, "sg13g2_mux2_1": 1,
               "sg13g2_inv_1": 2, "sg13g2_buf_4": 1, "sg13g2_antennanp": 2,
               "sg13g2_tielo": 3}
SPARE_BESIDE = {
    "mem_rx": r"^u_mem_link\.(g_rx_line|rx_count|rx_read|head_tag)",
    "mem_req": r"^u_mem_link\.(mem_req_|req_credit_in|wd_credit_in|mem_wd_valid|mem_wd_last)",
    "axi": "chain 15",
    "counters": r"^u_csr\.u_\w+_count\.",
    "local0": r"^u_local0\.",
    "local1": r"^u_local1\.",
}
SPARE_REACH_UM = 150.0
SPARE_GRID_UM = 300.0


def check_spares(design, sizes, report, chains):
    components = design["components"]
    clusters = {}
    for name, (master, location) in components.items():
        match = re.match(r"^spare_(\w+?)_(flop\d|tie\d|nand\d|nor\d|andor|xor|mux|inv\d|buffer|diode\d)$",
                         name)
        if not match:
            if name.startswith("spare_"):
                report.check(False, f"{name} is no spare cluster cell")
            continue
        clusters.setdefault(match.group(1), []).append((name, master, location))

    cells = sum(len(members) for members in clusters.values())
    total = sum(1 for master, _ in components.values() if not FILL.match(master))
    report.check(bool(clusters), f"{len(clusters)} spare clusters, {cells} cells, "
                                 f"{100 * cells / max(total, 1):.2f}% of {total} cells")
    centres = {}
    for cluster, members in sorted(clusters.items()):
        counts = {}
        for name, master, location in members:
            counts[master] = counts.get(master, 0) + 1
        if counts != SPARE_CELLS:
            report.check(False, f"spare cluster {cluster} holds {sorted(counts.items())}")
        loose = [name for name, _, location in members
                 if location is None or name not in design.get("fixed", set())]
        if loose:
            report.check(False, f"spare cluster {cluster} has cells not fixed: {', '.join(loose)}")
        xs = [location[0] for _, _, location in members if location]
        ys = [location[1] for _, _, location in members if location]
        centres[cluster] = (sum(xs) / len(xs), sum(ys) / len(ys))

    # A spare flip-flop's clock and reset are traced back through buffers,
    # inverters and clock gates to their roots, which must be those of the logic's
    # flip-flops on its own scan chain: the clock port of its domain and the
    # synchronized reset of that domain.
    drivers = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            if owner == "PIN":
                drivers[net] = ("PIN", pin)
            elif pin in ("X", "Y") and BUFFER_LIKE.match(components.get(owner, ("", None))[0]):
                drivers[net] = (owner, "A")
            elif pin == "GCLK":
                drivers[net] = (owner, "CLK")
            elif pin in ("X", "Y", "Q", "L_LO", "L_HI"):
                drivers.setdefault(net, (owner, None))
    by_pin = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            by_pin[(owner, pin)] = net

    def root(net, depth=0):
        owner, through = drivers.get(net, (None, None))
        if owner is None or owner == "PIN" or through is None or depth > 64:
            return net
        return root(by_pin.get((owner, through)), depth + 1)

    # Registers without a reset have RESET_B on a tie cell, which is no
    # reset root, so they leave the reset count of their chain alone.
    tied = {net for net, members in design["nets"].items()
            if any(pin in ("L_HI", "L_LO") for _, pin in members)}
    chain_of = {flop: chain for chain, members in chains.items() for flop in members}
    logic_roots = {}
    for flop, chain in chain_of.items():
        if flop.startswith("spare_"):
            continue
        for pin in ("CLK", "RESET_B"):
            found = root(by_pin.get((flop, pin)))
            if pin == "RESET_B" and found in tied:
                continue
            key = (chain, pin, found)
            logic_roots[key] = logic_roots.get(key, 0) + 1
    spare_flops = sorted(n for n, (m, _) in components.items()
                         if n.startswith("spare_") and SCAN_FLOP.match(m))
    matched = 0
    for flop in spare_flops:
        chain = chain_of.get(flop)
        faults = []
        for pin in ("CLK", "RESET_B"):
            found = root(by_pin.get((flop, pin)))
            shared = logic_roots.get((chain, pin, found), 0)
            most = max((count for (c, p, _), count in logic_roots.items()
                        if c == chain and p == pin), default=0)
            if shared == 0 or shared < most:
                faults.append(f"{pin} from {found}")
        if faults:
            report.check(False, f"{flop} on chain {chain}: {', '.join(faults)}, not the root of "
                                f"most flip-flops of its chain")
        else:
            matched += 1
    report.check(bool(spare_flops) and matched == len(spare_flops),
                 f"{matched} of {len(spare_flops)} spare flip-flops on the clock and reset roots "
                 f"of their chain's logic")

    flops = {name: location for name, (master, location) in components.items()
             if SCAN_FLOP.match(master) and location and not name.startswith("spare_")}
    for cluster, pattern in SPARE_BESIDE.items():
        if pattern.startswith("chain"):
            members = [flops[name] for name in chains.get(int(pattern.split()[1]), [])
                       if name in flops]
        else:
            members = [location for name, location in flops.items()
                       if re.match(pattern, name.replace("\\", ""))]
        if cluster not in centres or not members:
            report.check(False, f"spare cluster {cluster} or its registers missing")
            continue
        x = sum(m[0] for m in members) / len(members)
        y = sum(m[1] for m in members) / len(members)
        distance = math.hypot(centres[cluster][0] - x, centres[cluster][1] - y)
        report.check(distance <= SPARE_REACH_UM,
                     f"spare cluster {cluster} {distance:.0f} um from the centre of its "
                     f"{len(members)} registers")

    # Every grid point off the SRAMs must have a cluster within one pitch.
    left, bottom, right, top = core_box(design)
    boxes = macro_boxes(design, sizes)
    far = []
    y = bottom + SPARE_GRID_UM / 2
    while y < top:
        x = left + SPARE_GRID_UM / 2
        while x < right:
            inside = any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes.values())
            nearest = min((math.hypot(cx - x, cy - y) for cx, cy in centres.values()),
                          default=float("inf"))
            if not inside and nearest > SPARE_GRID_UM / 2:
                far.append(f"({x:.0f}, {y:.0f})")
            x += SPARE_GRID_UM
        y += SPARE_GRID_UM
    report.check(not far, "every grid point off the SRAMs within half a pitch of a spare cluster"
                          + (f", not {' '.join(far)}" if far else ""))


def check_layers(design, report, flow_dir):
    for layer in SIGNAL_LAYERS:
        steps = {(axis, step) for axis, step, name in design["tracks"] if name == layer}
        report.check(("X", 0.48) in steps and ("Y", 0.42) in steps,
                     f"{layer} tracks at 0.48 x 0.42 um")
    report.check(not design.get("high_routes"), f"no signal wire above {TOP_LAYER}")
    settings = []
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for line in script.read_text().splitlines():
            match = re.search(r"set_routing_layers .*-signal (\w+)-(\w+)", line)
            if match:
                settings.append((script.name, match.group(2)))
    report.check(bool(settings) and all(top == TOP_LAYER for _, top in settings),
                 f"routing layers end at {TOP_LAYER} in {', '.join(s for s, _ in settings)}")


def check_chains(design, report):
    components = design["components"]
    flops = {name for name, (master, _) in components.items() if SCAN_FLOP.match(master)}
    by_pin = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            by_pin[(owner, pin)] = net

    def readers(net):
        return [(owner, pin) for owner, pin in design["nets"].get(net, [])]

    def next_scan_input(net, depth=0, inverted=0):
        found = []
        for owner, pin in readers(net):
            if owner == "PIN":
                found.append(("PIN", pin, inverted))
                continue
            master = components.get(owner, ("", None))[0]
            if owner in flops and pin == "SCD":
                found.append((owner, pin, inverted))
            for prefix, (pin_in, pin_out, inverts) in PASS_THROUGH.items():
                if master.startswith(prefix) and pin == pin_in and depth < 16:
                    found += next_scan_input(by_pin.get((owner, pin_out)), depth + 1,
                                             inverted ^ inverts)
        return found

    seen = set()
    complete = 0
    members = {}
    for chain in range(CHAIN_COUNT):
        scan_in = f"scan_in[{chain}]"
        net = by_pin.get(("PIN", scan_in)) or by_pin.get(("PIN", scan_in.replace("[", "\\[").replace("]", "\\]")))
        length = 0
        last = None
        end = None
        while net is not None:
            targets = [t for t in next_scan_input(net) if t[0] != "PIN" or t[1].startswith("scan_out")]
            flop_targets = [t for t in targets if t[0] != "PIN"]
            if any(t[2] for t in targets):
                report.check(False, f"chain {chain} inverts after {last}")
            if flop_targets:
                owner = flop_targets[0][0]
                if owner in seen:
                    break
                seen.add(owner)
                members.setdefault(chain, []).append(owner)
                length += 1
                last = owner
                net = by_pin.get((owner, "Q"))
            else:
                end = targets[0][1] if targets else None
                break
        expected = f"scan_out[{chain}]"
        reached = end is not None and end.replace("\\", "") == expected
        if reached and length > 0:
            complete += 1
        report.check(reached and length > 0,
                     f"chain {chain}: {length} flip-flops from scan_in to {end}")
        if last is not None:
            report.check("stage1" not in last, f"chain {chain} ends on {last}")
    report.check(complete == CHAIN_COUNT, f"{complete} of {CHAIN_COUNT} chains complete")
    report.check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flip-flops on chains")
    return members


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/flow.mk")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--memory-third", choices=sorted(THIRDS), default="middle",
                        help="east edge third of the memory link (revision A middle, B north)")
    arguments = parser.parse_args()

    pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
    lefs = [platform + "/lef/sg13g2_stdcell.lef"]
    lefs += sorted(str(p) for p in Path(pdk + "/sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    report = Report()

    core = core_box(design)
    check_outline(design, sizes, settings, report, core, arguments.stage)
    check_macros(design, sizes, report, core)
    check_pins(design, report, arguments.memory_third)
    check_pin_order(design, report)
    check_layers(design, report, arguments.flow_dir)
    chains = check_chains(design, report)
    check_spares(design, sizes, report, chains)

    print(f"check_floorplan: {report.faults} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
