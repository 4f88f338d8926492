"""Streams a routed level to GDS from its DEF, with the kit's cell and SRAM layouts."""
import os
import re
import sys

import klayout.db as db

# The SRAMs' layouts hold empty placeholder cells of their bit-cell kit.
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def stream(def_path, gds_path, top, lefs, layouts, technology):
    # The LEFs are named with absolute paths: read beside the DEF, as the
    # technology file says, they would be looked for in the DEF's folder.
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(technology)), "sg13g2.map")

    layout = db.Layout()
    layout.read(def_path, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"{def_path} has no cell {top}")

    # Cell bodies come from the kit's layouts, not from their LEF.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in layouts:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} cells without layout or placement; no GDS written")
    result.write(gds_path)
    print(f"{gds_path}: {result.cells()} cells")


if __name__ == "__main__":
    def_path, gds_path, top, technology = sys.argv[1:5]
    files = sys.argv[5:]
    stream(def_path, gds_path, top,
           [path for path in files if path.endswith(".lef")],
           [path for path in files if path.endswith(".gds")],
           technology)
