# Layout picture by unit

import argparse
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("shapes")
parser.add_argument("picture")
parser.add_argument("--run", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--small")
parser.add_argument("--small-width", type=int, default=600)
arguments = parser.parse_args()

UNIT_COLOURS = {
    "Ingest": 0x1F77B4,
    "Sequencer and precoder": 0x17BECF,
    "Signal averager": 0x9467BD,
    "Lane preload": 0x66C2A5,
    "Write-back": 0x2CA02C,
    "SINR front end": 0x8C564B,
    "Record queue and egress": 0x393B79,
    "Ring and configuration": 0xBCBD22,
    "Top level": 0x005F5F,
}
LANE_COLOURS = [0xD62728, 0xFF7F0E, 0xE377C2, 0xFFD92F, 0xAD494A]
ADDED_COLOURS = {
    "Clock tree": 0x404040,
    "Repair buffers": 0x8C8C8C,
    "Scan ports and lockups": 0x6E6E6E,
    "Tie cells": 0xB0B0B0,
    "Taps": 0xDADADA,
}
ECO_COLOUR = 0xFF00FF
ROUND_COLOUR = 0x000000
ROUND_FRAME_COLOUR = 0xFFFFFF
SPARE_COLOUR = 0xFFFFFF
MARK_FRAME_COLOUR = 0x000000
EDGE_COLOURS = {"west": 0x00429D, "north": 0x006D2C, "east": 0x93003A, "south": 0x6A3D9A}
TRACK_COLOUR = 0xDCE9F5
MACRO_COLOUR = 0x202020
TEXT_COLOUR = 0x000000


def colour_of(unit):
    if unit in UNIT_COLOURS:
        return UNIT_COLOURS[unit]
    if unit in ADDED_COLOURS:
        return ADDED_COLOURS[unit]
    lane = re.fullmatch(r"Lane (\d+)", unit)
    if lane and int(lane.group(1)) < len(LANE_COLOURS):
        return LANE_COLOURS[int(lane.group(1))]
    raise SystemExit(f"layout-picture: no colour for the unit '{unit}'")


# Read the shapes
die = None
macros, tracks, pins = [], [], []
cells = {}
eco_cells = []
round_cells = []
with open(arguments.shapes) as shapes:
    for line in shapes:
        kind, *fields = line.rstrip("\n").split("\t")
        box = db.DBox(*(float(value) for value in fields[-4:]))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((fields[0], box))
        elif kind == "track":
            tracks.append(box)
        elif kind == "pin":
            pins.append((fields[0], fields[1], box))
        elif kind == "cell" and fields[0] == "Fill":
            continue
        elif kind == "cell":
            cells.setdefault(fields[0], []).append(box)
        elif kind == "eco" and fields[0] == "Other new cells":
            round_cells.append(box)
        elif kind == "eco":
            eco_cells.append(box)
        else:
            raise SystemExit(f"layout-picture: unknown line in {arguments.shapes}: {line.strip()}")
if die is None or not macros or not tracks or not pins or not cells:
    raise SystemExit(f"layout-picture: {arguments.shapes} lacks the die, macros, tracks, pins or cells")
spare_cells = cells.pop("Spare cells", [])
print(f"layout-picture: {sum(len(boxes) for boxes in cells.values()) + len(spare_cells)} cells, {len(macros)} macros, "
      f"{len(tracks)} reserved tracks, {len(pins)} pins, {len(eco_cells)} ECO cells, {len(round_cells)} other new cells, {len(spare_cells)} spare cells")

# Stroke font of the viewer, which scales with the layout
FONT = 2
CHARACTER_WIDTH = 0.9


def text_width(string, height):
    return len(string) * height * CHARACTER_WIDTH


def draw(text_height, text_pixels, legend_below):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("galena_ime")
    layers = []
    extent = db.DBox(die)

    def layer(colour, fill=True, frame_width=0, frame_colour=None):
        index = layout.layer(len(layers), 0)
        layers.append((index, colour, fill, frame_width, colour if frame_colour is None else frame_colour))
        return top.shapes(index)

    # Grow each cell to a mark of at least the given size and merge the marks that touch
    # One frame then surrounds each group instead of a frame per cell.
    def marks(boxes, size):
        region = db.Region()
        for box in boxes:
            centre = box.center()
            width = max(box.width(), size) / 2
            height = max(box.height(), size) / 2
            grown = db.DBox(centre.x - width, centre.y - height, centre.x + width, centre.y + height)
            region.insert(grown.to_itype(layout.dbu))
        return region.merged()

    def text(string, x, y, height, vertical=False):
        label = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
        label.size = height
        label.font = FONT
        labels.insert(label)
        nonlocal extent
        length = text_width(string, height)
        extent += db.DBox(x - height, y, x, y + length) if vertical else db.DBox(x, y, x + length, y + height)

    # Layers from the bottom of the drawing order up
    die_frame = layer(0x404040, fill=False, frame_width=1)
    track_lines = layer(TRACK_COLOUR)
    unit_shapes = {unit: layer(colour_of(unit)) for unit in cells}
    spare_marks = layer(SPARE_COLOUR, frame_width=1, frame_colour=MARK_FRAME_COLOUR)
    eco_marks = layer(ECO_COLOUR, frame_width=1, frame_colour=MARK_FRAME_COLOUR)
    round_marks = layer(ROUND_COLOUR, frame_width=1, frame_colour=ROUND_FRAME_COLOUR)
    pin_marks = {edge: layer(colour) for edge, colour in EDGE_COLOURS.items()}
    macro_frames = layer(MACRO_COLOUR, fill=False, frame_width=3)
    # Give the text layer a white frame and the text its own colour, because the viewer marks each text origin with a dot in the frame colour
    labels = layer(0xFFFFFF, frame_width=1)

    # Draw the die, the tracks and the cells
    die_frame.insert(die)
    for box in tracks:
        track_lines.insert(box)
    for unit, boxes in cells.items():
        for box in boxes:
            unit_shapes[unit].insert(box)

    # Mark the spare cells and the ECO's cells over the units, large enough to be seen at any width
    pixel = text_height / text_pixels
    spare_marks.insert(marks(spare_cells, 6 * pixel))
    eco_marks.insert(marks(eco_cells, 4 * pixel))
    round_marks.insert(marks(round_cells, 4 * pixel))

    # Draw each macro with its wrapper name along it
    for wrapper, box in macros:
        macro_frames.insert(box)
        name_height = min(text_height * 1.2, box.width() * 0.45)
        length = text_width(wrapper, name_height)
        text(wrapper, box.center().x + name_height / 2, box.center().y - length / 2, name_height, vertical=True)

    # Mark the pins outside the die, coloured by edge
    mark = text_height * 0.8
    edges = {}
    for edge, name, box in pins:
        centre = box.center()
        if edge == "west":
            shape = db.DBox(die.left - mark, centre.y - 0.15, die.left, centre.y + 0.15)
        elif edge == "east":
            shape = db.DBox(die.right, centre.y - 0.15, die.right + mark, centre.y + 0.15)
        elif edge == "north":
            shape = db.DBox(centre.x - 0.15, die.top, centre.x + 0.15, die.top + mark)
        else:
            shape = db.DBox(centre.x - 0.15, die.bottom - mark, centre.x + 0.15, die.bottom)
        pin_marks[edge].insert(shape)
        edges.setdefault(edge, set()).add(re.split(r"[\[_]", name)[0])

    # Title above the die
    text(f"Galena-IME, {arguments.run} ({arguments.database})", die.left, die.top + mark + text_height, text_height * 1.3)

    # Collect the legend, with the ECO's entries only where the database has such cells
    eco_entries = []
    if eco_cells:
        eco_entries.append((eco_marks, f"ECO cells ({len(eco_cells):,})"))
    if round_cells:
        eco_entries.append((round_marks, f"Other cells absent from the base ({len(round_cells):,})"))
    if spare_cells:
        eco_entries.append((spare_marks, f"Spare cells ({len(spare_cells):,})"))
    legend = [
        ("Units", [(unit_shapes[unit], unit) for unit in cells if unit not in ADDED_COLOURS]),
        ("Added by the flow", [(unit_shapes[unit], unit) for unit in cells if unit in ADDED_COLOURS]),
        ("Version 1.1 ECO", eco_entries),
        ("Pins", [(pin_marks[edge], f"{edge.capitalize()} pins: {', '.join(sorted(edges[edge]))}")
                  for edge in EDGE_COLOURS if edge in edges]),
        ("Floorplan", [(macro_frames, "SRAM macro"), (track_lines, "Reserved M7 tracks, one in three")]),
    ]
    step = text_height * 1.75
    swatch = text_height * 1.1

    def entry(shapes, label, x, y):
        shapes.insert(db.DBox(x, y, x + swatch * 1.6, y + swatch))
        text(label, x + swatch * 2.2, y, text_height)

    # Stack the legend beside the die, under headings
    if not legend_below:
        x = die.right + mark + 3 * text_height
        y = die.top - text_height
        for heading, entries in legend:
            if not entries:
                continue
            y -= step * 0.3
            text(heading, x, y, text_height * 1.1)
            y -= step * 1.1
            for shapes, label in entries:
                entry(shapes, label, x, y)
                y -= step

    # Or fill columns below the die, without headings
    else:
        entries = [item for heading, items in legend for item in items]
        column = swatch * 3.2 + max(text_width(label, text_height) for shapes, label in entries)
        columns = max(1, int(die.width() // column))
        rows = -(-len(entries) // columns)
        for number, (shapes, label) in enumerate(entries):
            x = die.left + (number // rows) * column
            y = die.bottom - mark - 2 * text_height - (number % rows + 1) * step
            entry(shapes, label, x, y)

    # Render with the layers in drawing order
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour, fill, frame_width, frame_colour in layers:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.frame_color = frame_colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = frame_width if frame_width else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
    view.max_hier()

    return view, (extent + top.dbbox()).enlarged(text_height, text_height)


# Name the generator in a text chunk before the end of the file
def stamp_generator(path):
    with open(path, "rb") as picture:
        data = picture.read()
    chunk = b"Software\0make picture (scripts/layout_picture.py), " + f"{arguments.run}, {arguments.database}".encode()
    record = struct.pack(">I", len(chunk)) + b"tEXt" + chunk + struct.pack(">I", zlib.crc32(b"tEXt" + chunk))
    end = data.rindex(b"IEND") - 4
    with open(path, "wb") as picture:
        picture.write(data[:end] + record + data[end:])


# Keep the text about 12 px high in the picture and 9 px in the small one, with the small legend below the die
for path, width, text_pixels, legend_below in [
    (arguments.picture, arguments.width, 12, False),
    (arguments.small, arguments.small_width, 9, True),
]:
    if path is None:
        continue
    text_height = text_pixels / (width / (die.width() * (1.0 if legend_below else 1.4)))
    view, bounds = draw(text_height, text_pixels, legend_below)
    height = round(width * bounds.height() / bounds.width())
    view.save_image_with_options(path, width, height, 0, 2, 0, bounds, False)
    stamp_generator(path)
    print(f"layout-picture: wrote {path} ({width} x {height})")
