#!/usr/bin/env python3
"""A bad layout for checks/macro_edges_drc: two of the kit's 512x32 two-port
SRAMs back to back with no gap, as the partition's middle strips stood
before they kept macro_gap. Written at run time from the kit's GDS."""

import os
import sys

import klayout.db as db

MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def main():
    out = sys.argv[1]
    gap = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0
    source = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds",
                          MASTER + ".gds")
    layout = db.Layout()
    layout.read(source)
    macro = layout.cell(MASTER)
    top = layout.create_cell("pair")
    outline = db.DBox(0, 0, 685.49, 219.77)
    x = 0.0
    # turned as the floorplan turns them: pins west (R270), then pins east (R90)
    for angle in (270, 90):
        turned = outline.transformed(db.DCplxTrans(1, angle, False, 0, 0))
        place = db.DCplxTrans(1, angle, False, x - turned.left, -turned.bottom)
        top.insert(db.DCellInstArray(macro.cell_index(), place))
        x += turned.width() + gap
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(out, options)


if __name__ == "__main__":
    main()
