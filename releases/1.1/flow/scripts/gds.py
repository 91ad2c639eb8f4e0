import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("gds_file", help="GDS to write")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
parser.add_argument("--cells", action="append", default=[], help="cell GDS files")
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
args = parser.parse_args()

# READ THE DEF
# The technology's LEF paths count from the DEF's folder, so the LEF files are named here instead.
# Without them the signal vias would be lost with only a warning.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("no cell %s in %s" % (args.top, args.def_file))

# CELL LAYOUTS
# Cells read from the LEF keep only their abstracts, which the kit's GDS then fills. LEF vias
# stay, since KLayout makes a cell of each.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.cells:
    layout.read(gds)

# TOP CELL AND ITS TREE ALONE
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print("empty cell %s allowed" % cell.name)
        else:
            print("error: cell %s has no layout" % cell.name)
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print("error: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit("%d errors, no GDS written" % errors)

# LAYERS
for index in result.layer_indexes():
    info = result.get_info(index)
    shapes = sum(1 for _ in result.top_cell().begin_shapes_rec(index))
    print("layer %d/%d: %d shapes" % (info.layer, info.datatype, shapes))

result.write(args.gds_file)
print("wrote %s: %d cells" % (args.gds_file, result.cells()))
