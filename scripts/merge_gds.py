"""Stream a routed DEF to GDS, with each cell's own layout in place of its LEF view.

Run in KLayout: klayout -zz -r scripts/merge_gds.py -rd def_file=DEF -rd out_file=GDS -rd top=NAME
-rd tech_file=LYT -rd lef_files="LEF..." -rd gds_files="GDS..." [-rd allow_empty=REGEX]

The technology file gives the layer map. Its LEF paths count from the DEF's folder, so the LEF files are
given here in full. Cells that no GDS file holds stay empty and fail the merge, unless their names match
allow_empty.
"""

import re
import sys

import pya


def merge(def_file, out_file, top, tech_file, lef_files, gds_files, allow_empty):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"merge_gds: no cell {top} in {def_file}")
        return 1

    # the LEF views give way to the cells' layouts; vias stay as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds_file in gds_files:
        layout.read(gds_file)

    # only what the top instantiates goes out
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)

    pattern = re.compile(allow_empty) if allow_empty else None
    failures = 0
    for cell in merged.each_cell():
        if cell.name == top or not cell.is_empty():
            continue
        if pattern is not None and pattern.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"merge_gds: {cell.name} has no layout in the GDS files")
            failures += 1
    if failures:
        return 1

    merged.write(out_file)
    print(f"merge_gds: wrote {out_file} with {merged.cells()} cells")
    return 0


names = ("def_file", "out_file", "top", "tech_file", "lef_files", "gds_files", "allow_empty")
given = {name: globals().get(name, "") for name in names}
missing = [name for name in names[:-1] if not given[name]]
if missing:
    print(f"merge_gds: missing -rd {', '.join(missing)}")
    sys.exit(2)
sys.exit(merge(given["def_file"], given["out_file"], given["top"], given["tech_file"],
               given["lef_files"].split(), given["gds_files"].split(), given["allow_empty"]))
