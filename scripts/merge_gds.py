# =============================================================================
# merge_gds.py        Routed DEF merged with cell layouts into GDS
# =============================================================================

import os
import sys

import klayout.db as pya

MACROS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
)


def kit_paths():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lefs = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    ]
    # Same choice of SRAM view as the floorplan: the platform's, else the kit's.
    for macro in MACROS:
        lef = os.path.join(platform, "lef", macro + ".lef")
        if not os.path.exists(lef):
            lef = os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef")
        lefs.append(lef)
    gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    gds += [os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in MACROS]
    return platform, lefs, gds


def main(def_path, gds_path):
    platform, lefs, cell_gds = kit_paths()
    for path in lefs + cell_gds + [def_path]:
        if not os.path.exists(path):
            sys.exit(f"merge_gds: {path} is missing")

    # Reader settings come from the platform's technology file. Its LEF list
    # is relative to the DEF's folder, so the views are given in full here.
    technology = pya.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = lefs
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config = lefdef

    layout = pya.Layout()
    layout.read(def_path, options)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {[c.name for c in tops]}")
    top = tops[0]

    # Cell abstracts from the LEF are emptied, and the kit's layouts of the
    # same names fill them. Vias keep the shapes the DEF gave them.
    placeholders = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        placeholders.add(cell.name)
    for path in cell_gds:
        layout.read(path)

    empty = sorted(
        name for name in placeholders
        if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0
    )
    if empty:
        sys.exit(f"merge_gds: no layout for {', '.join(empty)}")

    # Only the design's own tree is written, not the rest of the libraries.
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(gds_path, save)
    print(f"merge_gds: {top.name} written to {gds_path}, "
          f"{len(placeholders)} cell layouts merged")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gds.py DEF GDS")
    main(sys.argv[1], sys.argv[2])
