import os
import pya

# Draws the boxes that flow/layout_picture.tcl wrote, one layer a kind, and saves a PNG.
colors = {
    "die": (0x000000, 1),
    "bus": (0x60b060, 9),
    "cell": (0x4a70b0, 0),
    "soft": (0xe0a000, 0),
    "macro": (0xb03030, 0),
    "pin": (0x000000, 0),
    "spare": (0x00a050, 0),
    "spare_used": (0xd000d0, 0),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *values = line.split()
        lx, ly, ux, uy = (float(value) for value in values)
        if kind == "pin":
            lx, ly, ux, uy = lx - 0.4, ly - 0.4, ux + 0.4, uy + 0.4
        elif kind.startswith("spare"):
            # a spare cell is drawn 1.5 um larger, so that its group shows
            lx, ly, ux, uy = lx - 1.5, ly - 1.5, ux + 1.5, uy + 1.5
        top.shapes(layers[kind]).insert(pya.DBox(lx, ly, ux, uy))

gds_file = png_file + ".gds"
layout.write(gds_file)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()
kinds = list(colors)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    color, pattern = colors[kinds[properties.source_layer - 1]]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 1400, 1080)
os.remove(gds_file)
