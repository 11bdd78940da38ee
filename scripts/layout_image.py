"""Layout picture for the README"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]

# Read the GDS with the platform's layer colours
view = lay.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layer_properties)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()

# Outline and name each macro on a layer of its own
names = layout.layer(db.LayerInfo(1000, 0, "names"))
for inst in top.each_inst():
    if not inst.cell.name.startswith("RM_IHPSG13"):
        continue
    top.shapes(names).insert(db.Path([db.Point(x, y) for x, y in (
        (inst.bbox().left, inst.bbox().bottom), (inst.bbox().right, inst.bbox().bottom),
        (inst.bbox().right, inst.bbox().top), (inst.bbox().left, inst.bbox().top),
        (inst.bbox().left, inst.bbox().bottom))], 2000))
    text = db.Text(inst.property(1), db.Trans(inst.bbox().center()))
    text.size = min(30000, int(inst.bbox().width() / (0.9 * len(inst.property(1)))))
    text.halign = db.Text.HAlignCenter
    text.valign = db.Text.VAlignCenter
    top.shapes(names).insert(text)
view.add_missing_layers()

# Show Metal5, TopMetal1 and the names, and hide the rest with the pin texts
colours = {"67": 0xd0306a, "126": 0x30b0d0, "1000": 0xffff00}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    layer, datatype = re.search(r"(\d+)/(\d+)", node.source).groups()
    node.visible = layer in colours and datatype == "0"
    if layer in colours:
        node.fill_color = colours[layer]
        node.frame_color = colours[layer]
    layers.next()

# Draw 1400 pixels wide
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(picture, 1400, 1000)
print("layout picture: %s from %s" % (picture, gds))
