"""Stream a routed level's DEF to GDS with the platform's layer map, standard cells kept as instances.

$PYTHON_EXE flow/stream.py TOP DEF OUT LYT LEF... -- GDS...
"""
import sys

import klayout.db as kdb


def main(argv):
    top, def_file, out_file, lyt = argv[1:5]
    split = argv.index("--")
    lef_files = argv[5:split]
    gds_files = argv[split + 1:]

    # The .lyt carries the layer map; its LEF paths would count from the DEF's folder, so ours are given whole
    technology = kdb.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # Cell views from the LEF are emptied and filled from the cell libraries' GDS; vias stay as read
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    # Only the top and what it instantiates
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    empty = []
    for cell in result.each_cell():
        if cell.is_empty():
            empty.append(cell.name)
        if cell.name != top and cell.parent_cells() == 0:
            print(f"stream: orphan cell {cell.name}")
            errors += 1
    for name in empty:
        # SRAM macros have no layout in the kit and stay black boxes
        if name.startswith("fakeram"):
            print(f"stream: {name} has no layout and is left empty")
        else:
            print(f"stream: {name} has no layout")
            errors += 1

    result.write(out_file)
    print(f"stream: {out_file}, {sum(1 for _ in result.each_cell())} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
