# Streams the top's DEF to GDS with KLayout, with the cells, SRAMs and
# partitions from their own GDS files.
#
# klayout -b -r flow/top_gds.py -rd in_def=TOP.def -rd out_gds=TOP.gds -rd top=NAME
#     -rd tech=sg13g2.lyt -rd layer_map=sg13g2.map -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = layer_map
    # LEF paths are given whole, since a technology file counts them from
    # the DEF's folder and vias go missing, with only a warning, otherwise.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(in_def, options)
    top_index = layout.cell(top).cell_index()

    # Cells from the LEF abstracts are emptied and filled from their GDS.
    # A cell that a later file holds again (the partitions carry the
    # standard cells too) keeps its first copy.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in gds.split():
        print(f"reading {path}")
        layout.read(path, merge)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT") \
                and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed under {top}")
            errors += 1
    if errors:
        sys.exit(1)
    result.write(out_gds)
    print(f"wrote {out_gds}: {sum(1 for _ in result.each_cell())} cells")


main()
