"""Stream a routed level's DEF to GDS with the platform's layer map, standard cells kept as instances.

$PYTHON_EXE flow/stream.py TOP DEF OUT LYT LEF... -- GDS...
"""
import os
import re
import sys
import tempfile

import klayout.db as kdb

# A routed point followed by one a few nanometres on with a zero extension, as the router ends some wires
# ("( 46740 * ) ( 46737 * 0 )"). KLayout joins such a short end segment into the path before it, and the path
# then ends at the last point without the extension that the segment before it has in the database, so the
# GDS lacked up to 9 nm of two M2 wires (signoff lvs, gds/wires). The stub lies inside that extension, so the
# last point is dropped and the path keeps its normal end.
# Only a stub that follows another point of its path is dropped. A wire that is nothing but such a stub
# ("NEW M2 ( 13110 262017 ) ( 13113 * 0 )", on the top of run make_signoff_v6) reads right as it is, and with
# its last point dropped it kept one point, which KLayout draws as nothing: the GDS lacked the 3 nm of M2
# that the database has there (signoff lvs, gds/wires).
STUB = re.compile(r"(?<=\) )\( (\S+) (\S+) \) \( (\S+) (\S+) 0 \)")
STUB_NM = 9


def drop_stubs(text):
    count = 0

    def replace(match):
        nonlocal count
        x0, y0, x1, y1 = match.groups()
        if x0 == "*" or y0 == "*" or (x1 != "*" and y1 != "*"):
            # Only a step along one axis from a point with both coordinates known can be measured here
            if not ((x1 == "*") != (y1 == "*")):
                return match.group(0)
        if x1 == "*" and y0 != "*" and y1 != "*":
            step = abs(int(y1) - int(y0))
        elif y1 == "*" and x0 != "*" and x1 != "*":
            step = abs(int(x1) - int(x0))
        else:
            return match.group(0)
        if step >= STUB_NM:
            return match.group(0)
        count += 1
        return f"( {x0} {y0} )"

    return STUB.sub(replace, text), count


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

    with open(def_file) as source:
        text, stubs = drop_stubs(source.read())
    print(f"stream: {stubs} zero-extension end stubs shorter than {STUB_NM} nm dropped")
    handle, cleaned = tempfile.mkstemp(suffix=".def", dir=os.path.dirname(os.path.abspath(out_file)))
    with os.fdopen(handle, "w") as target:
        target.write(text)

    layout = kdb.Layout()
    try:
        layout.read(cleaned, options)
    finally:
        os.remove(cleaned)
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
