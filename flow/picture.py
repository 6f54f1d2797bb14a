# Picture of a placed or routed hrc DEF
#
# klayout -zz -r flow/picture.py -rd def=LAYOUT.def -rd png=OUT.png [-rd width=1600] [-rd marked=NAMES.txt]

import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config.instance_property_name = 1
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# Boxes alone: cells drawn as instances would carry their names into the picture
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("hrc")
layers = {name: picture.layer(number, 0, name) for number, name in
          enumerate(["outline", "cells", "macros", "blockages", "TopMetal1", "pins", "marked"], 1)}

# Cells named in the marked list, such as an ECO's, stand out 4 um larger
marked_list = globals().get("marked")
marked = set()
if marked_list:
    marked = {line.split()[0].replace("\\", "") for line in open(marked_list) if line.strip()}
grow = int(4.0 / source.dbu)

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(layers["macros"]).insert(instance.bbox())
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        canvas.shapes(layers["cells"]).insert(instance.bbox())
        if marked and str(instance.property(1)).replace("\\", "") in marked:
            canvas.shapes(layers["marked"]).insert(instance.bbox().enlarged(grow, grow))
for info in source.layer_infos():
    index = source.layer(info)
    if info.name == "OUTLINE":
        canvas.shapes(layers["outline"]).insert(top.shapes(index))
    elif info.name == "PLACEMENT_BLK":
        canvas.shapes(layers["blockages"]).insert(top.shapes(index))
    elif info.name == "TopMetal1":
        canvas.shapes(layers["TopMetal1"]).insert(top.shapes(index))
    elif info.name.endswith(".PIN"):
        canvas.shapes(layers["pins"]).insert(top.shapes(index))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = {
    "outline": (0x404040, 1),
    "cells": (0x3050c0, 0),
    "macros": (0x20a060, 0),
    "blockages": (0xff8000, 5),
    "TopMetal1": (0xe08080, 1),
    "pins": (0x000000, 0),
    "marked": (0xe00000, 0),
}
for number, name in enumerate(layers, 1):
    colour, pattern = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
width = int(globals().get("width", 1600))
view.save_image(globals()["png"], width, int(width * 0.72))
