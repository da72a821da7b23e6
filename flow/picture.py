import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, lef_dir, image = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

# DIE FROM THE DEF
with open(definition) as channel:
    text = channel.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
left, bottom, right, top = (int(value) / units for value in corners.groups())

options = db.LoadLayoutOptions()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.lef_files = [
    f"{lef_dir}/{name}"
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
    )
]

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("grid-visible", "false")

# Rails and cell internals hide the placement, so only cell outlines, the
# SRAM pins, the M5 straps and pins, and the keep-outs stay.
shown = ("OUTLINE", "M4", "M5", "PLACEMENT_BLK")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split()[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

# FRAME
# The picture is cut to the die with a margin of 1%, and its height
# follows the die's shape.
margin = 0.01 * max(right - left, top - bottom)
view.zoom_box(db.DBox(left - margin, bottom - margin, right + margin, top + margin))
height = round(width * (top - bottom + 2 * margin) / (right - left + 2 * margin))
view.save_image(image, width, height)
