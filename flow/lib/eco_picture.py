"""Layout picture of an ECO, with its new cells marked."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, added, picture = sys.argv[1], sys.argv[2], sys.argv[3]
lefs = sys.argv[4:]

# Read the DEF with the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = 1
print(f"PICTURE reading {definition}", flush=True)
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# Find the new cells
with open(added) as handle:
    names = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
boxes = []
for instance in top.each_inst():
    if str(instance.property(1)).replace("\\", "") in names:
        origin = instance.dcplx_trans.disp
        boxes.append(db.DBox(origin.x, origin.y, origin.x, origin.y))
print(f"PICTURE marked {len(boxes)} of {len(names)} new cells", flush=True)
if len(boxes) != len(names):
    sys.exit(f"eco_picture: {len(names) - len(boxes)} new cells not found in {definition}")

# Draw the layout
view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Paint a square of 2 um around each new cell's origin in solid red over the picture, so that single
# cells show
size = 1600
pixels = view.get_pixels(size, size)
area = view.box()
scale = min(size / area.width(), size / area.height())
left = area.center().x - size / 2 / scale
bottom = area.center().y - size / 2 / scale
for box in boxes:
    grown = box.enlarged(1.0, 1.0)
    x1 = max(0, int((grown.left - left) * scale))
    x2 = min(size - 1, int((grown.right - left) * scale))
    y1 = max(0, int(size - 1 - (grown.top - bottom) * scale))
    y2 = min(size - 1, int(size - 1 - (grown.bottom - bottom) * scale))
    for x in range(x1, x2 + 1):
        for y in range(y1, y2 + 1):
            pixels.set_pixel(x, y, 0xFFFF0000)
pixels.write_png(picture)
print(f"PICTURE {picture}", flush=True)
