import re
import sys

import pya

# values given with -rd: tech, lefs, def_file, gds_files, top, allow_empty, out
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
pin_datatype = config.pins_datatype
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream: no cell {top} in {def_file}")
    sys.exit(1)

# the cells' own layout replaces their LEF views, vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# The DEF reader draws the block's pins on the pin datatype alone, so the wires that end on them would stop
# short of any metal. Each pin shape is copied to the drawing datatype of its layer.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, 0)
    top_cell.shapes(drawing).insert(top_cell.shapes(index))

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty)
for cell in final.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is placed nowhere")
        errors += 1

# no time stamps, so that a rebuild streams the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
final.write(out, save)
print(f"stream: wrote {out}, {sum(1 for _ in final.each_cell())} cells")
sys.exit(1 if errors else 0)
