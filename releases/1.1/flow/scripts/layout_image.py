import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("database", help="OpenROAD database (.odb) or DEF")
parser.add_argument("image", help="PNG to write")
parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
parser.add_argument("--macro", action="append", default=[], help="masters drawn as macros")
parser.add_argument("--width", type=int, default=1100)
parser.add_argument("--new-since", help="DEF of a start layout: draw only the cells that it lacks, over the cell outlines")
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

# CELLS ADDED SINCE A START LAYOUT
# Fill comes and goes with every ECO, so it is not counted.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    return COMPONENT.findall(text[start:text.index("\nEND COMPONENTS", start)])


if args.new_since:
    old = {name for name, _, _, _ in components(args.new_since)}
    new_layer = layout.layer("NEW")
    scale = layout.dbu * 1000
    added = 0
    for name, master, x, y in components(def_file):
        if name in old or master.startswith("FILLER"):
            continue
        box = layout.cell(master).bbox()
        origin = db.Point(int(int(x) / scale), int(int(y) / scale))
        top.shapes(new_layer).insert(db.Box(origin, origin + db.Vector(box.width(), box.height())))
        added += 1
    if added == 0:
        sys.exit("no cell of %s is new since %s" % (args.database, args.new_since))
    print("%d cells new since %s" % (added, args.new_since))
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
