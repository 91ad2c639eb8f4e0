import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

from def_components import DefError, read_components

parser = argparse.ArgumentParser()
parser.add_argument("database", help="OpenROAD database (.odb) or DEF")
parser.add_argument("image", help="PNG to write")
parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
parser.add_argument("--macro", action="append", default=[], help="masters drawn as macros")
parser.add_argument("--width", type=int, default=1100)
parser.add_argument("--new-since", help="DEF of a start layout: draw only the cells that it lacks, over the cell outlines")
parser.add_argument("--mark", help="regular expression: cells whose names match it are drawn over the layout")
args = parser.parse_args()

# DEF FROM THE DATABASE
work = tempfile.mkdtemp(prefix="layout_image_")
if args.database.endswith(".odb"):
    def_file = os.path.join(work, "layout.def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as tcl:
        tcl.write("read_db {%s}\nwrite_def {%s}\n" % (os.path.abspath(args.database), def_file))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(def_file):
        sys.exit("openroad could not write a DEF from %s:\n%s" % (args.database, result.stdout[-2000:]))
else:
    def_file = args.database

# READ
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE"
lefdef.produce_obstructions = True
lefdef.obstructions_suffix = ".OBS"
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.produce_labels = False
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_via_geometry = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Macro outlines move to a layer of their own, and the die's outline is dropped, before flattening.
outline = layout.find_layer("OUTLINE")
macro_layer = layout.layer("MACRO")
for cell in layout.each_cell():
    if cell.name in args.macro:
        cell.shapes(macro_layer).insert(cell.shapes(outline))
        for index in layout.layer_indexes():
            if index != macro_layer:
                cell.shapes(index).clear()
top.shapes(outline).clear()

# CELLS ADDED SINCE A START LAYOUT, MARKED CELLS
# Fill comes and goes with every ECO, so it is not counted.
def components(path):
    try:
        return read_components(path)[2]
    except DefError as error:
        sys.exit(str(error))


def draw_cells(names, placed, layer):
    scale = layout.dbu * 1000
    for name in names:
        master, x, y, _ = placed[name]
        box = layout.cell(master).bbox()
        origin = db.Point(int(x / scale), int(y / scale))
        top.shapes(layer).insert(db.Box(origin, origin + db.Vector(box.width(), box.height())))


if args.new_since:
    old = set(components(args.new_since))
    placed = components(def_file)
    added = [name for name, entry in placed.items() if name not in old and not entry[0].startswith("FILLER")]
    if not added:
        sys.exit("no cell of %s is new since %s" % (args.database, args.new_since))
    draw_cells(added, placed, layout.layer("NEW"))
    print("%d cells new since %s" % (len(added), args.new_since))
if args.mark:
    placed = components(def_file)
    marked = [name for name in placed if re.search(args.mark, name)]
    if not marked:
        sys.exit("no cell of %s matches %s" % (args.database, args.mark))
    draw_cells(marked, placed, layout.layer("MARK"))
    print("%d cells marked" % len(marked))
top.flatten(True)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)

# STYLE
# Later entries are drawn on top.
style = [
    ("OUTLINE", "#4a6785", 0),
    ("BLOCKAGE", "#f2c14e", 9),
    ("MACRO", "#9cb4d8", 0),
    ("M5", "#4caf50", 3),
    ("M6", "#c0392b", 3),
    ("M7", "#8e44ad", 3),
    ("M4.PIN", "#000000", 0),
    ("M5.PIN", "#000000", 0),
]
if args.new_since:
    style = [("OUTLINE", "#dde3ea", 0), ("MACRO", "#9cb4d8", 0), ("NEW", "#d62728", 0)]
if args.mark:
    style = [("OUTLINE", "#dde3ea", 0), ("BLOCKAGE", "#f2c14e", 9), ("MACRO", "#9cb4d8", 0), ("MARK", "#d62728", 0)]
view.clear_layers()
for name, color, stipple in style:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        node = lay.LayerPropertiesNode()
        node.source_name = info.name
        node.source_layer = info.layer
        node.source_datatype = info.datatype
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = stipple
        view.insert_layer(view.end_layers(), node)

# WRITE
view.max_hier()
view.zoom_fit()
box = top.bbox().to_dtype(layout.dbu)
height = int(args.width * box.height() / box.width())
view.save_image(args.image, args.width, height)
if not os.path.exists(args.image):
    sys.exit("no image written")
print("wrote %s (%d x %d)" % (args.image, args.width, height))
