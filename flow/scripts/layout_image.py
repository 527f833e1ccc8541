"""Layout picture of a placed DEF"""

import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
MARGIN = 14
LEGEND_TEXT = 15
SMALLEST_LABEL = 10
LARGEST_LABEL = 24

# Units of the level, named by the first part of the instance names, are labelled where their cells are densest
UNIT_SHARE = 0.025
UNIT_TEXT = 14

# Cell density is averaged over a window of about 3 um and shown in ten steps
DENSITY_WINDOW = 3.0
DENSITY_STEPS = 10

# Colours
BACKGROUND = (12, 14, 17)
DIE = (26, 29, 35)
DENSITY_RAMP = [(0.0, DIE), (0.2, (62, 22, 98)), (0.45, (165, 45, 95)), (0.7, (240, 115, 35)), (1.0, (252, 238, 160))]
MACRO_FILL = (44, 58, 92)
MACRO_EDGE = (150, 182, 255)
DIE_EDGE = (150, 156, 166)
PIN = (255, 72, 72)
TEXT = (255, 255, 255)
SUBTEXT = (178, 192, 224)
HALO = (0, 0, 0)

# KLayout's sans-serif text font, whose characters are about 0.9 of the text size apart
FONT = 2
ADVANCE = 0.9
LINE_PITCH = 1.9


def read_lef_entries(lef_files, keyword, attribute):
    """Words of the CLASS or TYPE statement of each MACRO or LAYER"""
    entries = {}
    pattern = re.compile(rf"^\s*{keyword}\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
    for lef in lef_files:
        with open(lef) as stream:
            text = stream.read()
        for match in pattern.finditer(text):
            found = re.search(rf"^\s*{attribute}\s+([^;]*);", match.group(2), re.M)
            entries[match.group(1)] = found.group(1).split() if found else []
    return entries


def read_def(def_file, lef_files):
    # Name the LEFs by absolute path, because the reader takes others from the DEF's folder
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.net_property_name = 2

    # Put the special nets on layers of their own, so that the power grid stays apart from the signal routing
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 10
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


class Canvas:
    """Picture of the die with a legend strip below it, painted from coverage maps"""

    def __init__(self, die, pixel, legend_rows):
        self.pixel = pixel
        self.width = WIDTH
        self.legend_top = int(numpy.ceil(die.height() / pixel)) + 2 * MARGIN
        self.row_pitch = round(LEGEND_TEXT * 1.8)
        self.height = self.legend_top + legend_rows * self.row_pitch + MARGIN // 2
        self.origin = db.Point(die.left - MARGIN * pixel, die.top + MARGIN * pixel - self.height * pixel)
        self.rgb = numpy.empty((self.height, self.width, 3))
        self.rgb[:] = BACKGROUND
        self.texts = []

    def coverage(self, region):
        """Share of each pixel that the region covers, top row first"""
        area = region.merged().rasterize(self.origin, db.Vector(self.pixel, self.pixel), self.width, self.height)
        return numpy.flipud(numpy.array(area)) / float(self.pixel * self.pixel)

    def paint(self, share, colour, opacity=1.0):
        alpha = numpy.clip(share * opacity, 0.0, 1.0)[..., None]
        self.rgb = self.rgb * (1.0 - alpha) + numpy.array(colour, float) * alpha

    def position(self, point):
        """Pixel column and row of a layout point"""
        return (point.x - self.origin.x) / self.pixel, self.height - (point.y - self.origin.y) / self.pixel

    def text(self, lines, anchor, centred=True, rotate=False):
        """Queue lines of (text, colour, size in pixels) as one block, centred on anchor or starting there

        Returns the block's width and height in pixels, across and down the page."""
        offset = sum(size for _, _, size in lines) * LINE_PITCH / 2
        for text, colour, size in lines:
            offset -= size * LINE_PITCH / 2
            shift = (-offset, 0) if rotate else (0, offset)
            self.texts.append((text, colour, size, anchor[0] + shift[0], anchor[1] - shift[1], centred, rotate))
            offset -= size * LINE_PITCH / 2
        length = round(max(len(text) * size * ADVANCE for text, _, size in lines))
        depth = round(sum(size for _, _, size in lines) * LINE_PITCH)
        return (depth, length) if rotate else (length, depth)

    def draw_texts(self):
        """Render the queued text in KLayout, one pass for each colour, and paint it over a dark halo"""
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("text")
        cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, self.width * 1000, self.height * 1000))
        colours = sorted({text[1] for text in self.texts})
        for text, colour, size, column, row, centred, rotate in self.texts:
            turn = db.Trans.R90 if rotate else db.Trans.R0
            label = db.Text(text, db.Trans(turn, db.Vector(round(column * 1000), round((self.height - row) * 1000))))
            label.size = round(size * 1000)
            label.font = FONT
            label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
            label.valign = db.VAlign.VAlignCenter
            cell.shapes(layout.layer(2 + colours.index(colour), 0)).insert(label)

        view = lay.LayoutView()
        view.show_layout(layout, False)
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#ffffff")
        view.add_missing_layers()
        view.max_hier()
        masks = []
        for index in range(len(colours)):
            layer = view.begin_layers()
            while not layer.at_end():
                properties = layer.current()
                properties.visible = properties.source_layer == 2 + index
                view.set_layer_properties(layer, properties)
                layer.next()
            pixels = view.get_pixels_with_options(self.width, self.height, 2, 3, 0, db.DBox(0, 0, self.width, self.height))
            values = numpy.frombuffer(pixels.to_bytes()[8:], dtype="<u4").reshape(self.height, self.width)
            masks.append((values & 0xFF) / 255.0)

        # Spread the halo one pixel around the strokes
        halo = numpy.max(masks, axis=0)
        halo = numpy.max([numpy.roll(halo, (down, right), (0, 1)) for down in (-1, 0, 1) for right in (-1, 0, 1)], axis=0)
        self.paint(halo, HALO, 0.7)
        for mask, colour in zip(masks, colours):
            self.paint(mask, colour)

    def save(self, png_file):
        pixels = numpy.clip(numpy.rint(self.rgb), 0, 255).astype(numpy.uint32)
        argb = (0xFF << 24) | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
        header = numpy.array([self.width, self.height], dtype="<u4").tobytes()
        lay.PixelBuffer.from_bytes(header + argb.astype("<u4").tobytes()).write_png(png_file)


def window_mean(values, height, width=None):
    """Mean over a window of the given height and width in pixels, square unless a width is given"""
    above = max(1, int(height) // 2)
    beside = max(1, int(width or height) // 2)
    padded = numpy.pad(values, ((above, above), (beside, beside)), mode="edge")
    summed = numpy.pad(padded.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
    rows = 2 * above
    columns = 2 * beside
    total = summed[rows:, columns:] - summed[:-rows, columns:] - summed[rows:, :-columns] + summed[:-rows, :-columns]
    return total[: values.shape[0], : values.shape[1]] / float(rows * columns)


def ramp(values, stops):
    positions = [stop for stop, _ in stops]
    return numpy.stack([numpy.interp(values, positions, [colour[index] for _, colour in stops]) for index in range(3)], axis=-1)


def steps(values):
    return (numpy.floor(numpy.clip(values, 0.0, 0.999) * DENSITY_STEPS) + 0.5) / DENSITY_STEPS


def reserve(room, centre, size):
    """Take a block of the given width and height, centred on a pixel position, out of the room for labels"""
    column, row = round(centre[0]), round(centre[1])
    width, height = size[0] // 2 + 4, size[1] // 2 + 2
    room[max(0, row - height) : row + height, max(0, column - width) : column + width] = 0.0


def fit_label(name, master, width, height):
    """Largest text size that fits a box, on one line or split at the hierarchy separators, across or along"""
    parts = re.split(r"(?<=/)", name)
    best = None
    for count in range(1, len(parts) + 1):
        step = -(-len(parts) // count)
        lines = ["".join(parts[index : index + step]) for index in range(0, len(parts), step)]
        characters = max([len(line) for line in lines] + [0.8 * len(master)])
        for rotate, along, across in ((False, width, height), (True, height, width)):
            size = min(along / (characters * ADVANCE), across / ((len(lines) + 0.8) * LINE_PITCH), LARGEST_LABEL)
            # Prefer text across the page, which reads more easily
            score = size * (0.8 if rotate else 1.0)
            if best is None or score > best[0]:
                best = (score, size, lines, rotate)
    return best[1:]


def picture(def_file, png_file, lef_files, stage, overlay=None):
    print(f"layout image: reading {def_file}")
    layout = read_def(def_file, lef_files)
    top = layout.top_cell()
    classes = read_lef_entries(lef_files, "MACRO", "CLASS")
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    die = top.bbox_per_layer(outline) if outline is not None else top.bbox()

    # Sort the instances into macros and standard cells, leaving out fillers, decaps and taps
    macros = []
    cells = db.Region()
    units = {}
    for inst in top.each_inst():
        kind = classes.get(inst.cell.name, [])
        name = str(inst.property(1) or inst.cell.name)
        if kind[:1] == ["BLOCK"]:
            macros.append((name, inst.cell.name, inst.bbox()))
        elif kind[:1] == ["CORE"] and kind[1:2] not in (["SPACER"], ["WELLTAP"]):
            cells.insert(inst.bbox())
            if "/" in name:
                units.setdefault(name.split("/")[0], db.Region()).insert(inst.bbox())
    macros.sort(key=lambda macro: (-macro[2].top, macro[2].left))
    print(f"layout image: {len(macros)} macros, {cells.count()} standard cells")

    # Label a macro inside its outline, or number it there and name it in the legend when it is too small
    pixel = max(1, round(die.width() / (WIDTH - 2 * MARGIN)))
    labels = []
    keys = []
    for name, master, box in macros:
        size, lines, rotate = fit_label(name, master, box.width() / pixel - 8, box.height() / pixel - 8)
        if size >= SMALLEST_LABEL:
            labels.append((box, size, lines, master, rotate))
        else:
            keys.append((box, name, master))
    canvas = Canvas(die, pixel, 1 + len(keys))

    # Shade the cell density, taken over the area outside the macros
    outside = db.Region(die)
    for _, _, box in macros:
        outside -= db.Region(box)
    open_share = canvas.coverage(outside)
    canvas.paint(canvas.coverage(db.Region(die)), DIE)
    side = DENSITY_WINDOW / (pixel * layout.dbu)
    cell_mean = window_mean(window_mean(canvas.coverage(cells), side), side)
    open_mean = window_mean(window_mean(open_share, side), side)
    density = steps(cell_mean / numpy.maximum(open_mean, 0.05))
    canvas.rgb = canvas.rgb * (1.0 - open_share[..., None]) + ramp(density, DENSITY_RAMP) * open_share[..., None]

    # Fill the macros, add the overlay, then draw the outlines over it
    for _, _, box in macros:
        canvas.paint(canvas.coverage(db.Region(box)), MACRO_FILL)
    swatches = overlay(canvas, layout, top) if overlay else []
    edge = max(1, round(1.5 * pixel))
    for _, _, box in macros:
        canvas.paint(canvas.coverage(db.Region(box) - db.Region(box.enlarged(-edge, -edge))), MACRO_EDGE)
    canvas.paint(canvas.coverage(db.Region(die.enlarged(pixel, pixel)) - db.Region(die)), DIE_EDGE)

    # Mark the signal pins at least three pixels wide, leaving out the pins of special nets
    supplies = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".SPECIAL"):
            supplies.update(shape.property(2) for shape in top.shapes(index).each())
    pins = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if shape.property(2) not in supplies:
                    grow = max(0, 3 * pixel - min(shape.bbox().width(), shape.bbox().height())) // 2
                    pins.insert(shape.bbox().enlarged(grow, grow))
    canvas.paint(canvas.coverage(pins), PIN)

    # Name the macros, or number them for the legend, and keep the unit names off these labels
    room = canvas.coverage(db.Region(die))
    for box, size, lines, master, rotate in labels:
        text = [(line, TEXT, size) for line in lines] + [(master, SUBTEXT, size * 0.8)]
        centre = canvas.position(box.center())
        reserve(room, centre, canvas.text(text, centre, rotate=rotate))
    for number, (box, _, _) in enumerate(keys, 1):
        size = min(LARGEST_LABEL, box.width() / pixel / 2, box.height() / pixel / 2)
        centre = canvas.position(box.center())
        reserve(room, centre, canvas.text([(str(number), TEXT, size)], centre))

    # Name the main units where their cells are densest, inside the die and clear of the other labels
    for unit, region in sorted(units.items(), key=lambda item: -item[1].count()):
        if region.count() < UNIT_SHARE * cells.count():
            continue
        width = len(unit) * UNIT_TEXT * ADVANCE + 8
        fits = window_mean(room, 2 * UNIT_TEXT, width) > 0.999
        weight = window_mean(window_mean(canvas.coverage(region), 3 * side), 3 * side)
        row, column = numpy.unravel_index(numpy.argmax(weight * fits), weight.shape)
        # Leave out a unit whose label has no room near its cells
        if weight[row, column] < 0.5 * weight.max():
            continue
        reserve(room, (column, row), canvas.text([(unit, TEXT, UNIT_TEXT)], (column, row)))

    # Write the legend: level and stage, density scale, overlay and the numbered macros
    row = canvas.legend_top + canvas.row_pitch // 2 - MARGIN // 2
    band = slice(row - LEGEND_TEXT // 2, row + LEGEND_TEXT // 2 + 1)
    column = MARGIN
    column += canvas.text([(f"{top.name} {stage}", TEXT, LEGEND_TEXT)], (column, row), centred=False)[0] + 30
    column += canvas.text([("cell density 0%", SUBTEXT, LEGEND_TEXT)], (column, row), centred=False)[0] + 8
    scale = ramp(steps(numpy.linspace(0.0, 1.0, 120)), DENSITY_RAMP)
    canvas.rgb[band, column : column + len(scale)] = scale[None, :, :]
    column += len(scale) + 8
    column += canvas.text([("100%", SUBTEXT, LEGEND_TEXT)], (column, row), centred=False)[0] + 30
    for name, colour in swatches:
        canvas.rgb[band, column : column + LEGEND_TEXT] = colour
        column += LEGEND_TEXT + 8
        column += canvas.text([(name, SUBTEXT, LEGEND_TEXT)], (column, row), centred=False)[0] + 20
    for number, (_, name, master) in enumerate(keys, 1):
        row += canvas.row_pitch
        canvas.text([(f"{number}  {name}  ({master})", SUBTEXT, LEGEND_TEXT)], (MARGIN, row), centred=False)
    canvas.draw_texts()

    canvas.save(png_file)
    print(f"layout image: wrote {png_file}, {canvas.width} x {canvas.height} pixels")


if __name__ == "__main__":
    def_file, png_file, *lef_files = sys.argv[1:]
    picture(def_file, png_file, lef_files, "placed")
