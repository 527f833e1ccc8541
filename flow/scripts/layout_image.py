"""Layout picture of a placed DEF"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]
print(f"layout image: reading {def_file}")

# Read the DEF with the kit's LEFs, named by absolute path because the reader takes others from the DEF's folder
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Draw each instance as a box on the layer of its kind
kinds = [
    ("macros", ("fakeram", "fss_bank"), 0x3A6FD8),
    ("flops", ("SDFH", "DFF"), 0xE8A030),
    ("clock gates", ("ICG",), 0xE040E0),
    ("buffers", ("BUF", "INV", "HB"), 0x40B060),
    ("taps", ("TAPCELL",), 0x303038),
    ("logic", ("",), 0x8A8A9A),
]
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placement")
layers = {name: picture.layer(index, 0, name) for index, (name, _, _) in enumerate(kinds)}
pin_layer = picture.layer(20, 0, "pins")
die_layer = picture.layer(21, 0, "die")
counts = dict.fromkeys(layers, 0)
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA"):
        continue
    for kind, prefixes, _ in kinds:
        if name.startswith(prefixes):
            canvas.shapes(layers[kind]).insert(inst.bbox())
            counts[kind] += 1
            break

# Draw the pins and the die edge
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(pin_layer).insert(shape.bbox().enlarged(400, 400))
    if info.name == "OUTLINE":
        canvas.shapes(die_layer).insert(top.bbox_per_layer(index))

# Render
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
colours = {name: colour for name, _, colour in kinds}
colours.update({"pins": 0xFF3030, "die": 0xFFFFFF})
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    properties.fill_color = colours.get(name, 0xFFFFFF)
    properties.frame_color = colours.get(name, 0xFFFFFF)
    properties.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
box = canvas.bbox()
width = 1600
view.save_image(png_file, width, int(width * box.height() / box.width()) + 40)
print("layout image: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
print(f"layout image: wrote {png_file}")
