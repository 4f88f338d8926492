"""Small picture of a placed level from its DEF, for the run records."""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main(def_path, png_path, lefs, layer_properties, width):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.read_lef_with_def = False
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_path, options, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    box = view.cellview(0).cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image_with_options(png_path, width, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    def_path, png_path = sys.argv[1:3]
    macros = sys.argv[3:]
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
            os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
    main(def_path, png_path, lefs, os.path.join(platform, "sg13g2.lyp"), 900)
