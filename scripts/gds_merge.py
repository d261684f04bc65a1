"""GDS merge of a routed block"""

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS files")
parser.add_argument("--abstract", nargs="*", default=[], help="patterns of cells that have no GDS and stay empty")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the routed DEF with the platform's layer map and the LEFs by full path
# LEF paths in the technology file count from the DEF's folder, and a missed LEF drops the vias with only a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_merge: the DEF has no cell {arguments.top}")
print(f"Read {arguments.def_file}: dbu {layout.dbu} um, {len(list(top.each_inst()))} instances")

# Empty every cell that a LEF defines, keeping the vias that the DEF reader made
macros = set()
for path in arguments.lef:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {instance.cell_index for instance in top.each_inst() if layout.cell(instance.cell_index).name in macros}
for index in placed:
    layout.cell(index).clear()

# Fill the emptied cells from the cells' GDS files
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"gds_merge: {path} has a dbu of {library.dbu} um, the DEF {layout.dbu}")
    filled = 0
    for index in placed:
        target = layout.cell(index)
        if not target.is_empty():
            continue
        source = library.cell(target.name)
        if source is None:
            continue
        target.copy_tree(source)
        filled += 1
    print(f"Took {filled} cells from {path}")

# Fail on any cell still without layout, except the abstracts
missing = []
for index in placed:
    cell = layout.cell(index)
    if cell.is_empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.abstract):
            print(f"Kept {cell.name} as an abstract without layout")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no GDS holds {', '.join(sorted(missing))}")

# Copy each port pin onto drawn metal
# The reader puts pins on the pin datatype alone, while the DRC deck and the top's wires need them as metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
print(f"Copied {copied} pin shapes to drawn metal")

# Remove cells that nothing places, such as the libraries' other cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    sys.exit("gds_merge: the merged layout has more than one top cell")

layout.write(arguments.out)
print(f"Wrote {arguments.out}")
