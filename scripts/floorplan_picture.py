# =============================================================================
# floorplan_picture.py  Floorplan picture of the block by unit
# =============================================================================

import collections
import itertools
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
)

# Unit colours
UNITS = (
    ("u_port0",     0x1f77b4),
    ("u_port1",     0xaec7e8),
    ("u_port2",     0x2ca02c),
    ("u_port3",     0x98df8a),
    ("u_port4",     0x9467bd),
    ("u_port5",     0xc5b0d5),
    ("u_port6",     0x8c564b),
    ("u_port7",     0xc49c94),
    ("u_local0",    0xe8c000),
    ("u_local1",    0xbcbd22),
    ("u_bridge0",   0xff7f0e),
    ("u_bridge1",   0xffbb78),
    ("u_global",    0x17becf),
    ("u_directory", 0xd62728),
    ("u_inflight",  0xe377c2),
    ("u_mem_link",  0x006d6f),
    ("u_scrubber",  0x000000),
    ("u_csr",       0x393b79),
)

NEUTRAL = 0x9a9a9a
FILL    = 0xe6e6e6
SPARE   = 0x00ff00

# Pin colours by interface
INTERFACES = (
    ("core",   "Core ports",  0x0033cc),
    ("memory", "Memory link", 0xcc0066),
    ("axi",    "AXI4-Lite",   0x009900),
    ("test",   "Test",        0xff6600),
    ("clock",  "Clock, reset", 0x000000),
)

STRAP_LAYERS = {"Metal5": 0xffffff, "TopMetal1": 0x505050}

# Size of the viewer's default font, in pixels
CHAR_WIDTH  = 8
LINE_HEIGHT = 15

SYNTH_NAME = re.compile(r"^_\d+_$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STRIPE = re.compile(
    r"(Metal5|TopMetal1)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
    r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


# -----------------------------------------------------------------------------
# Library views
# -----------------------------------------------------------------------------

def lef_paths():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    paths = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    for macro in MACROS:
        path = os.path.join(platform, "lef", macro + ".lef")
        if not os.path.exists(path):
            path = os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef")
        paths.append(path)
    return paths


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"floorplan_picture: {path} is missing")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    design = {"components": {}, "pins": {}, "stripes": [], "nets": []}
    readers = {"COMPONENTS": read_component, "PINS": read_pin,
               "SPECIALNETS": read_stripes, "NETS": read_net}
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = 1.0 / float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
            elif words[0] in readers:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section and words[0] == "-":
                statement = [line]
                while not statement[-1].rstrip().endswith(";"):
                    statement.append(next(source))
                readers[section](design, " ".join(statement))
    return design


def read_component(design, statement):
    words = statement.split()
    placed = PLACED.search(statement)
    if placed:
        x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        design["components"][words[1]] = (words[2], x, y, orient)


def read_pin(design, statement):
    words = statement.split()
    placed = PLACED.search(statement)
    if placed and "SPECIAL" not in words:
        design["pins"][words[1]] = (int(placed.group(1)), int(placed.group(2)))


def read_stripes(design, statement):
    for layer, width, x1, y1, x2, y2 in STRIPE.findall(statement):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        design["stripes"].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))


def read_net(design, statement):
    head = statement.split("+", 1)
    if len(head) > 1 and re.match(r"\s*USE\s+CLOCK", head[1]):
        return
    cells = [cell for cell, pin in CONNECTION.findall(head[0]) if cell != "PIN"]
    if 1 < len(cells) <= 40:
        design["nets"].append(cells)


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def unit_of(name):
    for unit, colour in UNITS:
        if name == unit or name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return None


def assign_units(components, nets):
    """Registers and macros carry their unit in their names, and the other
    cells take the unit that most of their neighbours have. Nets of high
    fanout (reset, scan enable, clocks) join units and are not counted."""
    units = {}
    for name in components:
        unit = unit_of(name.replace("\\", ""))
        if unit:
            units[name] = unit

    neighbours = collections.defaultdict(list)
    for cells in nets:
        for cell in cells:
            neighbours[cell].append(cells)

    open_cells = [name for name, view in components.items()
                  if name not in units and not view[0].startswith("sg13g2_fill")]
    for _ in range(50):
        found = {}
        for name in open_cells:
            votes = collections.Counter()
            for cells in neighbours.get(name, ()):
                for cell in cells:
                    if cell in units:
                        votes[units[cell]] += 1.0 / len(cells)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return units


def colour_of(name, cell, units):
    if cell.startswith("sg13g2_fill"):
        return "fill"
    if name.startswith("spare_"):
        return "spare"
    if SYNTH_NAME.match(name) or unit_of(name.replace("\\", "")):
        return units.get(name, "neutral")
    return "neutral"


def interface_of(pin):
    if pin.startswith("core"):
        return "core"
    if pin.startswith("mem_"):
        return "memory"
    if pin.startswith("axi_") or pin == "irq_err":
        return "axi"
    if pin.startswith("scan_") or pin == "test_mode":
        return "test"
    return "clock"


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def box_of(size, x, y, orient, dbu):
    width, height = (round(value / dbu) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def wrapped(name, columns):
    """Splits a name after its dots into the fewest lines that fit, as even
    in length as possible."""
    parts = re.findall(r"[^.]+\.?", name)
    for count in range(1, len(parts) + 1):
        candidates = []
        for cuts in itertools.combinations(range(1, len(parts)), count - 1):
            bounds = (0,) + cuts + (len(parts),)
            lines = ["".join(parts[start:end]) for start, end in zip(bounds, bounds[1:])]
            candidates.append((max(len(line) for line in lines), lines))
        longest, lines = min(candidates)
        if longest <= columns:
            break
    return lines


def draw(design, sizes, units, picture, width):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("scu")
    styles = []

    def layer(number, fill, frame=None, line_width=1):
        styles.append((number, fill, fill if frame is None else frame, line_width))
        return top.shapes(layout.layer(number, 0))

    # Picture scale, with room for the pins outside the die and the legend
    legend_width = 140
    margin = 10
    scale = (width - legend_width - 2 * margin) / ((x1 - x0) * dbu)
    height = round((y1 - y0) * dbu * scale) + 2 * margin
    pixel = 1.0 / (scale * dbu)  # database units
    view_box = db.Box(x0 - round(margin * pixel), y0 - round(margin * pixel),
                      x0 - round(margin * pixel) + round(width * pixel),
                      y1 + round(margin * pixel))

    # Layers, the first drawn on top
    text_shapes = layer(1, 0xffffff)
    plate_shapes = layer(2, 0xffffff, 0x303030)
    frame_shapes = layer(3, 0x303030)
    pin_shapes = {key: layer(10 + number, colour)
                  for number, (key, label, colour) in enumerate(INTERFACES)}
    strap_shapes = {name: layer(20 + number, colour)
                    for number, (name, colour) in enumerate(STRAP_LAYERS.items())}
    macro_shapes = layer(31, 0xd4dae3, 0x303030)
    unit_shapes = {unit: layer(40 + number, colour)
                   for number, (unit, colour) in enumerate(UNITS)}
    unit_shapes["neutral"] = layer(70, NEUTRAL)
    unit_shapes["fill"] = layer(71, FILL)
    unit_shapes["spare"] = layer(72, SPARE)
    die_shapes = layer(80, 0xffffff, 0x000000, line_width=2)

    die_shapes.insert(db.Box(x0, y0, x1, y1))

    # Cells and macros
    for name, (cell, x, y, orient) in design["components"].items():
        if cell not in sizes:
            sys.exit(f"floorplan_picture: no size for {cell}")
        box = box_of(sizes[cell], x, y, orient, dbu)
        if cell in MACROS:
            macro_shapes.insert(box)
            lines = wrapped(name.replace("\\", ""), box.width() // round(CHAR_WIDTH * pixel))
            plate_width = (max(len(line) for line in lines) * CHAR_WIDTH + 4) * pixel
            plate_height = (len(lines) * LINE_HEIGHT + 2) * pixel
            plate = db.Box(db.Point(0, 0), db.Point(round(plate_width), round(plate_height)))
            plate.move(box.center() - plate.center())
            plate.move(0, min(0, y1 - round(2 * pixel) - plate.top))
            plate.move(0, max(0, y0 + round(2 * pixel) - plate.bottom))
            plate_shapes.insert(plate)
            label = db.Text("\n".join(lines), db.Trans(plate.center()))
            label.halign = db.Text.HAlignCenter
            label.valign = db.Text.VAlignCenter
            text_shapes.insert(label)
        else:
            unit_shapes[colour_of(name, cell, units)].insert(box)

    # Supply straps, at least one pixel wide
    for layer_name, strap_width, sx1, sy1, sx2, sy2 in design["stripes"]:
        half = max(strap_width, round(pixel)) // 2
        strap = db.Box(min(sx1, sx2), min(sy1, sy2), max(sx1, sx2), max(sy1, sy2))
        strap_shapes[layer_name].insert(strap.enlarged(half if sy1 == sy2 else 0,
                                                       half if sx1 == sx2 else 0))

    # Pins as ticks across the die edge, three pixels wide
    depth, across = round(7 * pixel), round(1.5 * pixel)
    for name, (px, py) in design["pins"].items():
        if px <= x0 + across:
            tick = db.Box(x0 - depth, py - across, x0 + depth // 2, py + across)
        elif px >= x1 - across:
            tick = db.Box(x1 - depth // 2, py - across, x1 + depth, py + across)
        elif py <= y0 + across:
            tick = db.Box(px - across, y0 - depth, px + across, y0 + depth // 2)
        else:
            tick = db.Box(px - across, y1 - depth // 2, px + across, y1 + depth)
        pin_shapes[interface_of(name)].insert(tick)

    # Legend
    row = round(14 * pixel)
    swatch = round(10 * pixel)
    left = x1 + round((margin + 14) * pixel)
    y = y1 - row

    def entry(shapes, text):
        nonlocal y
        sample = db.Box(left, y, left + swatch, y + swatch)
        shapes.insert(sample)
        frame_shapes.insert(db.Region(sample) - db.Region(sample.enlarged(-round(pixel))))
        label = db.Text(text, db.Trans(db.Point(left + swatch + round(6 * pixel), y + swatch // 2)))
        label.valign = db.Text.VAlignCenter
        text_shapes.insert(label)
        y -= row

    def heading(text):
        nonlocal y
        y -= row // 3
        label = db.Text(text, db.Trans(db.Point(left, y + swatch // 2)))
        label.valign = db.Text.VAlignCenter
        text_shapes.insert(label)
        y -= row

    heading("Cells by unit")
    for unit, colour in UNITS:
        entry(unit_shapes[unit], unit)
    entry(unit_shapes["neutral"], "clock, repair")
    entry(unit_shapes["fill"], "fill")
    entry(unit_shapes["spare"], "spare cells")
    heading("Pins")
    for key, label, colour in INTERFACES:
        entry(pin_shapes[key], label)
    heading("Supply straps")
    for layer_name in STRAP_LAYERS:
        entry(strap_shapes[layer_name], layer_name)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    # The viewer draws its last layer on top.
    for number, fill, frame, line_width in reversed(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(picture, width, height, 1, 1, 1.0,
                                 db.DBox.new(view_box.to_dtype(dbu)), False)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: floorplan_picture.py DEF PNG [WIDTH]")
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 640
    design = read_def(sys.argv[1])
    sizes = cell_sizes(lef_paths())
    units = assign_units(design["components"], design["nets"])

    # A renamed unit or a DEF without placement would give a grey picture.
    coloured = collections.Counter(colour_of(name, view[0], units)
                                   for name, view in design["components"].items())
    missing = [unit for unit, colour in UNITS if coloured[unit] == 0]
    macros = sum(1 for view in design["components"].values() if view[0] in MACROS)
    if missing or not macros or not design["pins"] or not design["stripes"]:
        sys.exit(f"floorplan_picture: no cells of {', '.join(missing) or '-'}, "
                 f"{macros} macros, {len(design['pins'])} pins, "
                 f"{len(design['stripes'])} straps")

    draw(design, sizes, units, sys.argv[2], width)
    print(f"floorplan_picture: {len(design['components'])} instances, {macros} macros, "
          f"{len(design['pins'])} pins, {len(design['stripes'])} straps, "
          f"{sum(coloured[unit] for unit, colour in UNITS)} cells by unit, "
          f"{coloured['neutral']} clock tree and repair, {coloured['spare']} spare, "
          f"{coloured['fill']} fill")


if __name__ == "__main__":
    main()
