"""Layout picture of a routed GDS"""

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file, layer_properties = sys.argv[1:4]
print(f"route image: reading {gds_file}")

# Show the routing layers and the cell outlines, not the cells' insides
view = lay.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
colours = {
    "20/0": 0x2040A0, "30/0": 0x208040, "40/0": 0xA03030, "50/0": 0xB09020,
    "60/0": 0x9030B0, "70/0": 0x30A0B0, "80/0": 0xD07020, "90/0": 0xE0E0E0,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source.split("@")[0].strip()
    properties.visible = source in colours or source == "235/0"
    if source in colours:
        properties.fill_color = colours[source]
        properties.frame_color = colours[source]
        properties.dither_pattern = 0
        properties.transparent = True
    if source == "235/0":
        properties.dither_pattern = 1
        properties.frame_color = 0xFFFFFF
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()

# Size the picture to the die's aspect ratio
box = view.active_cellview().cell.bbox()
width = 1600
view.save_image(png_file, width, int(width * box.height() / box.width()))
print(f"route image: wrote {png_file}")
