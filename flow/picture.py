# Small layout picture of a placed or finished DEF
# klayout -zz -r flow/picture.py -rd def=DEF -rd lefs=LEF,LEF,... -rd out=PNG
#   [-rd blocks=MASTER:DEF,... -rd blocklefs=LEF,...]
# blocks draws each named block's cells from its own DEF inside the block's
# instances (the top's partitions), with blocklefs for the block's macros.
import sys

import pya

def_file = globals().get("def")
lef_files = [name for name in globals().get("lefs", "").split(",") if name]
out_file = globals().get("out")
if not def_file or not lef_files or not out_file:
    # KLayout exits with 0 after sys.exit with a message.
    print("picture.py needs def, lefs and out", file=sys.stderr)
    sys.exit(1)

# Placement and pins only
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (999/0)"
lefdef.produce_pins = True

source = pya.Layout()
source.read(def_file, options)
design = source.top_cell()

block_defs = {}
for entry in [entry for entry in globals().get("blocks", "").split(",") if entry]:
    master, _, path = entry.partition(":")
    if not path:
        print("picture.py: block entry %s is not MASTER:DEF" % entry, file=sys.stderr)
        sys.exit(1)
    block_defs[master] = path
block_lefs = [name for name in globals().get("blocklefs", "").split(",") if name]

# A flat copy with instances as filled boxes: logic grey, taps and fill light,
# macros blue
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(design.name)
layers = {name: layout.layer(pya.LayerInfo(1000 + number, 0, name))
          for number, name in enumerate(["outline", "logic", "taps", "macros", "pins"])}
outline = source.find_layer(pya.LayerInfo(999, 0))
def cell_boxes(layout, cell, outline_layer):
    """Each instance's outline and kind, in the cell's coordinates"""
    boxes = []
    for instance in cell.each_inst():
        box = instance.bbox_per_layer(outline_layer)
        if box.width() * box.height() > 100.0 / (layout.dbu * layout.dbu):
            kind = "macros"
        elif instance.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind = "taps"
        else:
            kind = "logic"
        boxes.append((instance, box, kind))
    return boxes

block_boxes = {}
def boxes_of_block(master):
    if master not in block_boxes:
        block_options = pya.LoadLayoutOptions()
        config = block_options.lefdef_config
        for name in ("read_lef_with_def", "produce_routing", "produce_special_routing",
                     "produce_via_geometry", "produce_pins"):
            setattr(config, name, False)
        config.lef_files = lef_files + block_lefs
        config.macro_resolution_mode = 1
        config.produce_cell_outlines = True
        config.cell_outline_layer = "OUTLINE (999/0)"
        block = pya.Layout()
        block.read(block_defs[master], block_options)
        if abs(block.dbu - source.dbu) > 1e-12:
            print("picture.py: %s has another database unit" % master, file=sys.stderr)
            sys.exit(1)
        block_boxes[master] = [(box, kind) for _, box, kind in
                               cell_boxes(block, block.top_cell(), block.find_layer(pya.LayerInfo(999, 0)))]
    return block_boxes[master]

drawn_blocks = set()
for instance, box, kind in cell_boxes(source, design, outline):
    master = instance.cell.name
    if master in block_defs:
        top.shapes(layers["outline"]).insert(box)
        for inner, inner_kind in boxes_of_block(master):
            top.shapes(layers[inner_kind]).insert(inner.transformed(instance.trans))
        drawn_blocks.add(master)
    else:
        top.shapes(layers[kind]).insert(box)
missing = set(block_defs) - drawn_blocks
if missing:
    print("picture.py: no instance of %s" % ", ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)
# Signal pins only: the supply pins are straps that would hide the rest
for index in source.layer_indexes():
    if source.get_info(index).name.endswith(".PIN"):
        for shape in design.shapes(index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) * source.dbu < 5.0:
                top.shapes(layers["pins"]).insert(box.enlarged(int(0.3 / source.dbu)))
top.shapes(layers["outline"]).insert(design.bbox())

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
colours = {
    "outline": (0x000000, 1),
    "logic": (0x505050, 0),
    "taps": (0xe8e8e8, 0),
    "macros": (0x3060c0, 0),
    "pins": (0xd02020, 0),
}
for name, (colour, dither) in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (1000 + list(colours).index(name))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 900
height = max(200, int(width * box.height() / box.width()))
view.save_image(out_file, width, height)
