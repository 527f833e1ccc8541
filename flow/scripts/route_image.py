"""Layout picture of a routed DEF"""

import sys

import numpy
import klayout.db as db

from layout_image import picture, read_lef_entries

# Signal wires are drawn at 30% opacity at most, reached where they cover 60% of a pixel
ROUTING = (150, 225, 255)
OPACITY = 0.3
SATURATION = 0.6
OPACITY_STEPS = 2

def_file, png_file, *lef_files = sys.argv[1:]
metals = [name for name, kind in read_lef_entries(lef_files, "LAYER", "TYPE").items() if kind[:1] == ["ROUTING"]]


def draw_routing(canvas, layout, top):
    # Add up the signal wires of every metal; the special nets sit on layers of their own and stay out
    share = numpy.zeros((canvas.height, canvas.width))
    drawn = []
    for name in metals:
        index = layout.find_layer(db.LayerInfo(name))
        if index is None or top.shapes(index).is_empty():
            continue
        share += canvas.coverage(db.Region(top.shapes(index)))
        drawn.append(name)
        print(f"route image: {name}, {top.shapes(index).size()} wire shapes")
    if not drawn:
        return []

    # Keep the wires faint and in a few steps, so that the density below stays readable and the file small
    alpha = numpy.ceil(numpy.clip(share / SATURATION, 0.0, 1.0) * OPACITY_STEPS) / OPACITY_STEPS
    canvas.paint(alpha, ROUTING, OPACITY)
    return [(f"signal routing {drawn[0]} to {drawn[-1]}", ROUTING)]


picture(def_file, png_file, lef_files, "routed", draw_routing)
