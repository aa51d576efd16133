# Final DEF to GDS, merged with the cells' and partitions' layouts
# klayout -zz -r flow/gds.py -rd def=DEF -rd lefs=LEF,... -rd layers=LYT
#   -rd cells=GDS,... [-rd blocks=GDS,...] -rd empty=REGEX -rd top=CELL -rd vias=COUNT
#   -rd out=GDS
import re
import sys

import pya


# KLayout exits with 0 after sys.exit with a message, so errors leave with 1.
def fail(message):
    print("gds.py: " + message, file=sys.stderr)
    sys.exit(1)


def files(name):
    return [path for path in globals().get(name, "").split(",") if path]


def_file = globals().get("def")
layers_file = globals().get("layers")
top_name = globals().get("top")
out_file = globals().get("out")
allowed_empty = re.compile(globals().get("empty") or "$^")
if not (def_file and layers_file and top_name and out_file and files("lefs") and files("cells")):
    fail("gds.py needs def, lefs, layers, cells, top and out")
if not globals().get("vias", "").isdigit():
    fail("gds.py needs the database's via count")
expected_vias = int(globals()["vias"])

# DEF with the platform's layer map
# Macros and cells come in as ghost cells, so that their own layouts fill
# them below and nothing is drawn twice.
technology = pya.Technology()
technology.load(layers_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = files("lefs")
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail("the DEF has no cell " + top_name)
library = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

# Vias of the design's own routing
# A DEF read without its LEF vias loses them with only a warning, so every
# via of the database must be placed in the top cell, and have shapes.
via_cells = {}
for instance in top.each_inst():
    if instance.cell.name not in library:
        via_cells[instance.cell_index] = via_cells.get(instance.cell_index, 0) + instance.size()
placements = sum(via_cells.values())
print("gds via placements %d of %d in the database" % (placements, expected_vias))
if placements != expected_vias:
    fail("the GDS places %d vias, the database has %d" % (placements, expected_vias))
shapes = 0
for via_layer in ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"):
    index = layout.find_layer(pya.LayerInfo(via_layer))
    if index is None:
        continue
    count = top.shapes(index).size()
    for cell_index, placed in via_cells.items():
        count += layout.cell(cell_index).shapes(index).size() * placed
    print("gds via shapes %s %d" % (via_layer, count))
    shapes += count
print("gds via shapes total %d" % shapes)
if shapes == 0:
    fail("the GDS has no via shapes of its own")

# Cells, then partitions
# A cell that exists already keeps its layout. A partition's GDS carries
# the library cells again, and those copies are skipped.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in files("cells"):
    layout.read(path, merge)

for path in files("blocks"):
    block = pya.Layout()
    block.read(path)
    for cell in block.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_ghost_cell() or block.top_cell().cell_index() == cell.cell_index():
            continue
        for index in block.layer_indexes():
            info = block.get_info(index)
            target = layout.find_layer(info)
            theirs = pya.Region(cell.begin_shapes_rec(index))
            ours = pya.Region() if target is None else pya.Region(existing.begin_shapes_rec(target))
            if not (theirs ^ ours).is_empty():
                fail("cell %s of %s differs from the one in this layout on %s" % (cell.name, path, info))
    layout.read(path, merge)

# The design's own tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("cell %s has no layout" % cell.name)
        errors += 1
if errors:
    fail("%d cells have no layout" % errors)

# Timestamps are left out, so that an unchanged layout gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print("wrote %s" % out_file)
