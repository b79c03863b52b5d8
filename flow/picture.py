"""Draw a placed DEF as a PNG: macros, placement regions, fixed cells and
cell density in tiles.

usage: python3 flow/picture.py PLACED.def OUT.png LEF...
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

TILE = 40.0
LEVELS = 10
WIDTH = 2400

# density colours from sparse to full
RAMP = ["#f4f4f4", "#dbe8f5", "#b6d3ea", "#86b9dc", "#5a9fcd", "#3a86bd",
        "#6aa95a", "#c7c036", "#e8892a", "#d23a22"]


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


def read_def(path):
    design = {"components": [], "regions": {}, "blockages": []}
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
            elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES"):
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
    return design


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = lef_sizes(lefs)
    design = read_def(def_path)
    if not design["components"]:
        sys.exit("no placed components in %s" % def_path)
    dbu = design["dbu"]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("placed")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(
        ["die", "blockage", "macro", "region", "fixed", "label"])}
    tiles = [layout.layer(100 + level, 0) for level in range(LEVELS)]

    x0, y0, x1, y1 = design["die"]
    top.shapes(layers["die"]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    for box in design["blockages"]:
        top.shapes(layers["blockage"]).insert(db.Box(*box))
    for name, boxes in design["regions"].items():
        for box in boxes:
            top.shapes(layers["region"]).insert(db.Box(*box))
        left, bottom = boxes[0][0], boxes[0][3]
        top.shapes(layers["label"]).insert(db.Text(name, db.Trans(left + int(15 * dbu), bottom - int(40 * dbu))))

    # cell area per tile; a cell counts in the tile of its centre
    step = TILE * dbu
    columns = int((x1 - x0) / step) + 1
    rows = int((y1 - y0) / step) + 1
    area = [[0.0] * columns for _ in range(rows)]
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
            top.shapes(layers["label"]).insert(db.Text(name.split(".u_macro")[0].replace("\\", ""),
                                                       db.Trans(x + int(15 * dbu), y + int(20 * dbu))))
            continue
        if status == "FIXED":
            top.shapes(layers["fixed"]).insert(box)
        column = int((x + width * dbu / 2 - x0) / step)
        row = int((y + height * dbu / 2 - y0) / step)
        area[row][column] += width * height
    if missing:
        sys.exit("no LEF size for %s" % ", ".join(sorted(missing)))

    full = TILE * TILE
    for row in range(rows):
        for column in range(columns):
            if area[row][column] <= 0:
                continue
            level = min(LEVELS - 1, int(area[row][column] / full * LEVELS))
            left = int(x0 + column * step)
            bottom = int(y0 + row * step)
            top.shapes(tiles[level]).insert(db.Box(left, bottom, left + int(step), bottom + int(step)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "40")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add(source, fill, frame, dither, width):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % source
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for level in range(LEVELS):
        add(100 + level, RAMP[level], RAMP[level], 0, 0)
    add(1, "#808080", "#606060", 2, 1)
    add(2, "#5b5b70", "#202030", 0, 2)
    add(3, "#000000", "#7030a0", 1, 3)
    add(4, "#00c000", "#006000", 0, 1)
    add(0, "#000000", "#000000", 1, 3)
    add(5, "#000000", "#000000", 1, 1)

    view.zoom_fit()
    height = int(WIDTH * (y1 - y0) / (x1 - x0))
    view.save_image(png_path, WIDTH, height)
    print("picture: %d cells in %d x %d um tiles, written to %s" % (
        len(design["components"]), TILE, TILE, png_path))


if __name__ == "__main__":
    main()
