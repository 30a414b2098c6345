# =============================================================================
# framing_picture.py  Picture of the release 1.2 ECO's nets and spares
# =============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_picture import MACROS, box_of, cell_sizes, lef_paths  # noqa: E402

LAYERS = (
    ("Metal1", 0x7f7f7f),
    ("Metal2", 0x1f77b4),
    ("Metal3", 0x2ca02c),
    ("Metal4", 0xd62728),
    ("Metal5", 0x9467bd),
)
SPARE_USED = 0xff7f0e
SPARE_FREE = 0xb8e0b8
MACRO      = 0xd4dae3

PLACED  = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
POINT   = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)")


def read_def(path, wanted):
    design = {"components": {}, "wires": []}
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
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section and words[0] == "-":
                statement = [line]
                while not statement[-1].rstrip().endswith(";"):
                    statement.append(next(source))
                text = " ".join(statement)
                name = text.split()[1]
                if section == "COMPONENTS":
                    placed = PLACED.search(text)
                    if placed:
                        design["components"][name] = (text.split()[2], int(placed.group(1)),
                                                      int(placed.group(2)), placed.group(3))
                elif name.replace("\\", "") in wanted:
                    for chunk in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                        words = chunk.split()
                        if words and words[0].startswith("Metal"):
                            design["wires"].append((words[0], points_of(chunk)))
    return design


def points_of(text):
    points = []
    for x, y in POINT.findall(text):
        px = points[-1][0] if x == "*" else int(x)
        py = points[-1][1] if y == "*" else int(y)
        points.append((px, py))
    return points


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: framing_picture.py DEF TOUCHED_NETS SPARE_TABLE PNG")
    definition, touched, table, picture = sys.argv[1:]
    wanted = set(open(touched).read().split())
    used = {line.split(",")[0] for line in open(table).read().splitlines()[1:]
            if line.startswith("spare_")}
    design = read_def(definition, wanted)
    if not design["wires"]:
        sys.exit("framing_picture: no wire of the touched nets found")
    sizes = cell_sizes(lef_paths())

    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = 960
    legend = 210
    scale = (width - legend - 20) / ((x1 - x0) * dbu)
    height = round((y1 - y0) * dbu * scale) + 20
    pixel = 1.0 / (scale * dbu)

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("scu")
    styles = []

    def layer(number, fill, frame=None, line_width=1):
        styles.append((number, fill, fill if frame is None else frame, line_width))
        return top.shapes(layout.layer(number, 0))

    text_shapes = layer(1, 0xffffff)
    used_shapes = layer(2, SPARE_USED, 0x000000)
    wire_shapes = {name: layer(10 + number, colour) for number, (name, colour) in enumerate(LAYERS)}
    free_shapes = layer(30, SPARE_FREE)
    macro_shapes = layer(31, MACRO, 0x303030)
    die_shapes = layer(40, 0xffffff, 0x000000, line_width=2)
    die_shapes.insert(db.Box(x0, y0, x1, y1))

    # Macros and spare cells, the used ones enlarged to be seen
    found = 0
    for name, (cell, x, y, orient) in design["components"].items():
        if cell in MACROS:
            macro_shapes.insert(box_of(sizes[cell], x, y, orient, dbu))
        elif name.startswith("spare_"):
            box = box_of(sizes[cell], x, y, orient, dbu)
            if name in used:
                found += 1
                used_shapes.insert(box.enlarged(round(3 * pixel)))
            else:
                free_shapes.insert(box.enlarged(round(pixel)))
    if found != len(used):
        sys.exit(f"framing_picture: {found} of {len(used)} used spare cells found in the DEF")

    # Wires of the touched nets, two pixels wide
    half = round(pixel)
    for layer_name, points in design["wires"]:
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            box = db.Box(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
            wire_shapes[layer_name].insert(box.enlarged(half, half))

    # Legend
    row = round(16 * pixel)
    swatch = round(10 * pixel)
    left = x1 + round(24 * pixel)
    y = y1 - row
    for shapes, label in [(used_shapes, "spare cells used"), (free_shapes, "spare cells left"),
                          (macro_shapes, "SRAMs")] + \
                         [(wire_shapes[name], f"new wire, {name}") for name, colour in LAYERS]:
        shapes.insert(db.Box(left, y, left + swatch, y + swatch))
        text = db.Text(label, db.Trans(db.Point(left + swatch + round(6 * pixel), y + swatch // 2)))
        text.valign = db.Text.VAlignCenter
        text_shapes.insert(text)
        y -= row

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for number, fill, frame, line_width in reversed(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view_box = db.Box(x0 - round(10 * pixel), y0 - round(10 * pixel),
                      x0 - round(10 * pixel) + round(width * pixel), y1 + round(10 * pixel))
    view.save_image_with_options(picture, width, height, 1, 1, 1.0,
                                 db.DBox.new(view_box.to_dtype(dbu)), False)
    print(f"framing_picture: {len(design['wires'])} wire runs of {len(wanted)} nets, "
          f"{found} used spare cells")


if __name__ == "__main__":
    main()
