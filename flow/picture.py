# Small layout picture of a placed or finished DEF
# klayout -zz -r flow/picture.py -rd def=DEF -rd lefs=LEF,LEF,... -rd out=PNG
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

# A flat copy with instances as filled boxes: logic grey, taps and fill light,
# macros blue
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(design.name)
layers = {name: layout.layer(pya.LayerInfo(1000 + number, 0, name))
          for number, name in enumerate(["outline", "logic", "taps", "macros", "pins"])}
outline = source.find_layer(pya.LayerInfo(999, 0))
for instance in design.each_inst():
    box = instance.bbox_per_layer(outline)
    if box.width() * box.height() > 100.0 / (source.dbu * source.dbu):
        top.shapes(layers["macros"]).insert(box)
    elif instance.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        top.shapes(layers["taps"]).insert(box)
    else:
        top.shapes(layers["logic"]).insert(box)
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
    "logic": (0x707070, 0),
    "taps": (0xc8c8c8, 0),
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
