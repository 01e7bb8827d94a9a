import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    return names


def gds_cells(paths):
    names = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    return names


design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
lef_files = os.environ["LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
map_file = os.environ["LAYER_MAP"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
config.produce_lef_pins = True
config.produce_pins = True
config.produce_labels = True
config.produce_lef_labels = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# every placed master needs its drawn layout, or the decks would read a LEF abstract
drawn = gds_cells(gds_files)
masters = lef_macros(lef_files)
missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if layout.cell(index).name in masters and layout.cell(index).name not in drawn})
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(out_file)
print(f"gds: {out_file}, {top.child_instances()} instances, {len(drawn & masters)} drawn masters")
