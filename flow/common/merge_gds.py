# ==============================================================================
# merge_gds.py : GDS of a routed DEF with the kit's cell layouts
# ==============================================================================
# Run by KLayout: klayout -zz -r merge_gds.py -rd def=DEF -rd gds=OUT
#   -rd tech=LYT -rd lefs="TECH.lef CELLS.lef ..." -rd cell_gds="A.gds ..."
#   -rd black_boxes="fakeram*"
# Cells stay instances. Each cell that the kit draws takes its layout from the
# kit's GDS; the macros named as black boxes keep only their LEF pins. The
# level's own pins are also drawn on the metal datatype, so that wires of the
# level above meet metal at them.

import fnmatch
import sys

import pya

def_file = def_file_name = globals()["def"]
out_file = globals()["gds"]
lef_files = lefs.split()
cell_gds_files = cell_gds.split()
box_patterns = black_boxes.split()

# Layer map and reader settings of the platform; the LEF files are named
# here in full, since the technology file gives them relative to its folder
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design_index = top.cell_index()

# Kit cell layouts over the LEF views of the same names
drawn = pya.LoadLayoutOptions()
drawn.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds_file in cell_gds_files:
    layout.read(gds_file, drawn)

# Every placed master must now be drawn or a named black box
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in box_patterns):
        continue
    if cell.is_empty() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    print("Error: no layout for " + ", ".join(sorted(missing)[:10]))
    sys.exit(1)

# The level's pins, from the pin datatype onto the metal datatype
pin_datatype = 251
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 0)
    top.shapes(target).insert(top.shapes(source))

# Kit cells that the level does not place
for index in list(layout.each_top_cell()):
    if index != design_index:
        layout.delete_cell_rec(index)

layout.write(out_file)
print("wrote %s: %d cells, top %s" % (out_file, layout.cells(), top.name))
