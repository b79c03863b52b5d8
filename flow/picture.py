"""Draw a DEF as a PNG.

usage: python3 flow/picture.py placed|routed LAYOUT.def OUT.png LEF...
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEVELS = 10

# density colours from sparse to full
RAMP = ["#f4f4f4", "#dbe8f5", "#b6d3ea", "#86b9dc", "#5a9fcd", "#3a86bd",
        "#6aa95a", "#c7c036", "#e8892a", "#d23a22"]

# placed: macros, regions, fixed cells and cell area in 40 um tiles, wide
# enough to read the labels; routed: macros, supply straps and signal wire
# length in 10 um tiles, sized for the top of a page. The routed ramp ends at
# 60% of the tracks, so that the usual range of a routed block spans it.
PICTURES = {
    "placed": {"tile": 40.0, "width": 2400, "full": 1.0},
    "routed": {"tile": 10.0, "width": 800, "full": 0.6},
}
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
STRAP_LAYERS = ("Metal5", "TopMetal1")

SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)")
STRIPE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                    name = None
    return sizes


def read_def(path, routed):
    design = {"components": [], "regions": {}, "blockages": [], "tracks": {}, "wires": [], "straps": []}
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "TRACKS":
                step = int(words[6])
                layer = words[8]
                design["tracks"][layer] = min(step, design["tracks"].get(layer, step))
            elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    design["components"].append((words[1], words[2], match.group(1), int(match.group(2)),
                                                 int(match.group(3)), match.group(4)))
            elif section == "REGIONS" and words[0] == "-":
                numbers = [int(word) for word in re.findall(r"-?\d+", line.split(None, 2)[2])]
                boxes = [numbers[index:index + 4] for index in range(0, len(numbers) - 3, 4)]
                design["regions"].setdefault(words[1], []).extend(boxes)
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) >= 4:
                    design["blockages"].append(numbers[-4:])
            elif routed and section == "SPECIALNETS":
                match = STRIPE.search(line)
                if match and match.group(1) in STRAP_LAYERS and int(match.group(2)) >= design["dbu"]:
                    design["straps"].append(segment(match.group(1), match.groups()[2:], int(match.group(2))))
            elif routed and section == "NETS":
                match = SEGMENT.search(line)
                if match and match.group(1) in SIGNAL_LAYERS:
                    design["wires"].append(segment(match.group(1), match.groups()[1:]))
    return design


def segment(layer, points, width=0):
    x0, y0, x1, y1 = points
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    return layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width


def render(layout, top, styles, png_path, width, box):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "40")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for source, fill, frame, dither, line_width, transparent in styles:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % source
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = dither
        node.width = line_width
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    x0, y0, x1, y1 = box
    # drawn three times as large and scaled down, or lines narrower than a
    # pixel drop out in places
    view.save_image_with_options(png_path, width, int(width * (y1 - y0) / (x1 - x0)), 0, 3, 0, db.DBox(), False)


def density_tiles(top, tiles, amounts, full, origin, step):
    x0, y0 = origin
    for row, values in enumerate(amounts):
        for column, amount in enumerate(values):
            if amount <= 0:
                continue
            level = min(LEVELS - 1, int(amount / full * LEVELS))
            left = int(x0 + column * step)
            bottom = int(y0 + row * step)
            top.shapes(tiles[level]).insert(db.Box(left, bottom, left + int(step), bottom + int(step)))


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in PICTURES:
        sys.exit(__doc__)
    kind, def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    routed = kind == "routed"
    tile = PICTURES[kind]["tile"]
    sizes = lef_sizes(lefs)
    design = read_def(def_path, routed)
    if not design["components"]:
        sys.exit("no placed components in %s" % def_path)
    if routed and not design["wires"]:
        sys.exit("no routed signal wires in %s" % def_path)
    if routed and not design["straps"]:
        sys.exit("no supply straps on %s in %s" % (" or ".join(STRAP_LAYERS), def_path))
    dbu = design["dbu"]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(kind)
    layers = {name: layout.layer(index, 0) for index, name in enumerate(
        ["die", "blockage", "macro", "region", "fixed", "label", "Metal5", "TopMetal1"])}
    tiles = [layout.layer(100 + level, 0) for level in range(LEVELS)]

    x0, y0, x1, y1 = design["die"]
    top.shapes(layers["die"]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    step = tile * dbu
    columns = int((x1 - x0) / step) + 1
    rows = int((y1 - y0) / step) + 1
    area = [[0.0] * columns for _ in range(rows)]

    # macros, and cell area by the tile of each cell's centre
    missing = set()
    for name, master, status, x, y, orient in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * dbu), y + int(height * dbu))
        if width * height > 10000:
            top.shapes(layers["macro"]).insert(box)
            if not routed:
                top.shapes(layers["label"]).insert(db.Text(name.split(".u_macro")[0].replace("\\", ""),
                                                           db.Trans(x + int(15 * dbu), y + int(20 * dbu))))
            continue
        if routed:
            continue
        if status == "FIXED":
            top.shapes(layers["fixed"]).insert(box)
        column = int((x + width * dbu / 2 - x0) / step)
        row = int((y + height * dbu / 2 - y0) / step)
        area[row][column] += width * height
    if missing:
        sys.exit("no LEF size for %s" % ", ".join(sorted(missing)))

    if routed:
        # signal wire length against the track length of Metal2 to Metal5;
        # a wire is split over the tiles that it crosses
        for layer, left, bottom, right, upper, _ in design["wires"]:
            if right > left:
                position = left
                row = min(rows - 1, int((bottom - y0) / step))
                while position < right:
                    column = int((position - x0) / step)
                    end = min(right, x0 + (column + 1) * step)
                    area[row][column] += (end - position) / dbu
                    position = end
            else:
                position = bottom
                column = min(columns - 1, int((left - x0) / step))
                while position < upper:
                    row = int((position - y0) / step)
                    end = min(upper, y0 + (row + 1) * step)
                    area[row][column] += (end - position) / dbu
                    position = end
        tracks = sum(tile * tile * dbu / design["tracks"][layer] for layer in SIGNAL_LAYERS)
        full = tracks * PICTURES[kind]["full"]
        for layer, left, bottom, right, upper, width in design["straps"]:
            half = width // 2
            if right > left:
                box = db.Box(left, bottom - half, right, upper + half)
            else:
                box = db.Box(left - half, bottom, right + half, upper)
            top.shapes(layers[layer]).insert(box)
    else:
        for name, boxes in design["regions"].items():
            for box in boxes:
                top.shapes(layers["region"]).insert(db.Box(*box))
            left, bottom = boxes[0][0], boxes[0][3]
            top.shapes(layers["label"]).insert(db.Text(name, db.Trans(left + int(15 * dbu), bottom - int(40 * dbu))))
        for box in design["blockages"]:
            top.shapes(layers["blockage"]).insert(db.Box(*box))
        full = tile * tile
    density_tiles(top, tiles, area, full, (x0, y0), step)

    styles = [(100 + level, RAMP[level], RAMP[level], 0, 0, False) for level in range(LEVELS)]
    if routed:
        styles += [(2, "#c9c9d6", "#202030", 0, 1, False),
                   (6, "#7a4a9a", "#7a4a9a", 0, 0, False),
                   (7, "#c9a765", "#c9a765", 0, 0, False),
                   (0, "#000000", "#000000", 1, 2, False)]
    else:
        styles += [(1, "#808080", "#606060", 2, 1, False),
                   (2, "#5b5b70", "#202030", 0, 2, False),
                   (3, "#000000", "#7030a0", 1, 3, False),
                   (4, "#00c000", "#006000", 0, 1, False),
                   (0, "#000000", "#000000", 1, 3, False),
                   (5, "#000000", "#000000", 1, 1, False)]
    render(layout, top, styles, png_path, PICTURES[kind]["width"], design["die"])
    if routed:
        print("picture: %d wire segments and %d straps, wire density in %d x %d um tiles, written to %s" % (
            len(design["wires"]), len(design["straps"]), tile, tile, png_path))
    else:
        print("picture: %d cells in %d x %d um tiles, written to %s" % (
            len(design["components"]), tile, tile, png_path))


if __name__ == "__main__":
    main()
