import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, lef_dir, marked, image = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 800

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

# NEW CELLS
# Each cell that the list names is drawn as a filled red box over the
# placement, at its place in the DEF.
with open(marked) as channel:
    names = {line.strip().replace("\\", "") for line in channel if line.strip()}
layout = view.cellview(0).layout()
sizes = {cell.name: cell.dbbox() for cell in layout.each_cell()}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
markers = []
found = 0
for name, master, x, y in component.findall(text):
    if name.replace("\\", "") not in names:
        continue
    found += 1
    size = sizes[master]
    left_x = int(x) / units
    bottom_y = int(y) / units
    marker = lay.Marker(view)
    marker.set(db.DBox(left_x, bottom_y, left_x + size.width(), bottom_y + size.height()))
    marker.color = 0xFF0000
    marker.frame_color = 0xFF0000
    marker.line_width = 1
    marker.dither_pattern = 0
    markers.append(marker)
if found != len(names):
    sys.exit(f"{len(names) - found} of {len(names)} marked cells are not in the DEF")

# FRAME
# The picture is cut to the die with a margin of 1%, and its height
# follows the die's shape.
margin = 0.01 * max(right - left, top - bottom)
view.zoom_box(db.DBox(left - margin, bottom - margin, right + margin, top + margin))
height = round(width * (top - bottom + 2 * margin) / (right - left + 2 * margin))
view.save_image(image, width, height)
