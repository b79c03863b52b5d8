#!/usr/bin/env python3
"""Activ and metal fill of the routed block.

Usage: fill.py IN_GDS OUT_GDS [PROCESSES]

Reads the merged GDS of the routed block and writes OUT_GDS with fill
rectangles on the filler data type (22) of Activ and of Metal1 to Metal5,
drawn as plain shapes in the block's top cell. TopMetal1 and TopMetal2 are
left to the chip: the abstract leaves TopMetal1 free between the block's
straps, and TopMetal2 is the chip's. The SRAM macros and a margin around
them are left out on Activ and Metal1 to Metal4, which they draw and block;
they hold no Metal5 and their abstracts leave it open, so Metal5 fill goes
over them as the router's wires may. Nothing is drawn within 1 um of the
die's edge.

Metal fill is made of squares and bars 1.0 to 4.5 um wide, placed in passes
from large to small in the space the earlier passes left; each pass lets the
fill pattern find its own origin for each free polygon. Activ fill is made
of squares 1.0 to 4.0 um wide in the same way. Kept distances, each with a
margin over the kit's fill rules (MFil, AFil), before each box moves by at
most 2 nm in x and y onto the kit's 5 nm grid, which can take up to 4 nm off
a distance:

    metal fill to the layer's own shapes    0.45 um (rule 0.42)
    metal fill to metal fill                0.45 um (rule 0.42)
    metal fill width                        1.0 to 4.5 um (rules 1 and 5)
    Activ fill to Activ fill                0.45 um (rule 0.42)
    Activ fill to Activ                     at least 0.45 um (rule 0.42)
    Activ fill to GatPoly and Cont          at least 1.15 um (rule 1.1)
    Activ fill to an NWell edge, both sides at least 1.05 um (rule 1.0)
    Activ fill width                        1.0 to 4.0 um (rules 1 and 5)

The Activ keep-outs grow by half the fill gap, since the fill footprint
must lie inside the free space (see fill()). Activ is a device layer, so its
fill stays outside every cell instance of the block (standard cells, filler
cells and macros). The global density of each layer is printed; the kit's
density rules judge it.
"""

import multiprocessing
import sys
import time

import klayout.db as db

DBU_PER_UM = 1000


def um(value):
    return int(round(value * DBU_PER_UM))


GRID = 5                    # the kit's manufacturing grid, in database units


def snap(value):
    """The grid point nearest to value."""
    return int(round(value / GRID)) * GRID


EDGE_MARGIN = um(1.0)       # from the die edge
TILE = um(40.0)             # the free space is cut into tiles this size
TILES = None
JOB_TILE = um(400.0)        # each process fills one layer in a tile this size
HALO = um(10.0)             # shapes read around a tile
# shared with the forked workers
LAYOUT = None
TOP = None
BASE = None
INSIDE = None
MACRO_MARGIN = um(2.0)      # around each SRAM macro
FILLER_DATATYPE = 22

# layer name: GDS layer number; every data type but the filler one is kept
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_KEEP = 0.45
METAL_GAP = 0.45
# passes (width, height) in um, largest first
METAL_PASSES = [(4.5, 4.5), (4.5, 2.0), (2.0, 4.5), (2.0, 2.0), (4.5, 1.0), (1.0, 4.5), (1.0, 1.0)]

ACTIV = 1
GATPOLY = 5
CONT = 6
NWELL = 31
NBULAY = 32
TRANS = 26
ACTIV_KEEP = 0.45
POLY_KEEP = 1.15
NWELL_KEEP = 1.05
ACTIV_GAP = 0.45
ACTIV_PASSES = [(4.0, 4.0), (2.0, 2.0), (1.0, 1.0)]


def drawn(layer_number, window):
    """Merged region of every data type of a layer but the filler one, in window."""
    region = db.Region()
    for index in LAYOUT.layer_indexes():
        info = LAYOUT.get_info(index)
        if info.layer == layer_number and info.datatype != FILLER_DATATYPE:
            region.insert(db.Region(TOP.begin_shapes_rec_overlapping(index, window)))
    region.merge()
    return region & db.Region(window)


def fill(free, layer_number, passes, gap):
    """Boxes on the filler data type of layer_number inside free, pass by pass.

    Each fill cell's footprint is its box grown by half the gap on each side,
    so that neighbouring boxes of one pass, and boxes of later passes placed
    in the parts that earlier footprints left, stand the gap apart. The
    footprint must lie inside free, so a free region built with a keep-out
    of K therefore gives boxes K plus half the gap from the kept shapes.
    """
    scratch = db.Layout()
    scratch.dbu = 1.0 / DBU_PER_UM
    target = scratch.create_cell("FILL")
    layer = scratch.layer(layer_number, FILLER_DATATYPE)
    half = um(gap / 2.0)
    # free space narrower than the smallest footprint takes no fill: dropping
    # it first leaves a few thousand polygons in place of a few hundred
    # thousand. Small polygons fill fast: a fill box's footprint stays inside
    # its tile, so boxes of neighbouring tiles keep the gap too.
    smallest = min(min(width, height) for width, height in passes)
    opening = um(smallest / 2.0) + half - 1
    remaining = (free.sized(-opening).sized(opening) & free) & TILES
    for width, height in passes:
        if remaining.is_empty():
            break
        cell = scratch.create_cell(f"F{width}x{height}")
        cell.shapes(layer).insert(db.Box(0, 0, um(width), um(height)))
        footprint = db.Box(-half, -half, um(width) + half, um(height) + half)
        parts = db.Region()
        polygons = db.Region()
        target.fill_region(remaining, cell.cell_index(), footprint, None, parts,
                           db.Vector(0, 0), polygons)
        remaining = parts + polygons
    target.flatten(-1, True)
    return db.Region(target.shapes(layer))


def fill_tile(job):
    """Fill boxes of one layer in one tile, with the tile's drawn and fill areas.

    The tile's own shapes are read with a halo wider than any kept distance;
    the fill footprints stay one unit inside the tile, so boxes of
    neighbouring tiles keep the gap.
    """
    name, (left, bottom, right, upper) = job
    tile = db.Box(left, bottom, right, upper)
    window = tile.enlarged(HALO, HALO)
    area = db.Region(tile.enlarged(-1, -1)) & (INSIDE if name == "Metal5" else BASE)
    if name == "Activ":
        number = ACTIV
        own = drawn(ACTIV, window)
        keep = own.sized(um(ACTIV_KEEP))
        keep += (drawn(GATPOLY, window) + drawn(CONT, window)
                 + drawn(TRANS, window)).sized(um(POLY_KEEP))
        wells = drawn(NWELL, window) + drawn(NBULAY, window)
        keep += wells.sized(um(NWELL_KEEP)) - wells.sized(-um(NWELL_KEEP))
        cells = db.Region()
        for inst in TOP.each_overlapping_inst(window):
            cells.insert(inst.bbox())
        keep += cells
        boxes = fill(area - keep, ACTIV, ACTIV_PASSES, ACTIV_GAP)
    else:
        number = METALS[name]
        own = drawn(number, window)
        boxes = fill(area - own.sized(um(METAL_KEEP) - um(METAL_GAP / 2.0)),
                     number, METAL_PASSES, METAL_GAP)
    if any(not polygon.is_box() for polygon in boxes.each()):
        raise RuntimeError(f"fill: {name} fill is not made of boxes")
    # the pattern's origin is free to the database unit; each box is moved,
    # not resized, to the kit's 5 nm grid, which shortens a distance by at
    # most one grid step against the 0.03 um margin kept over each rule
    result = []
    for box in (polygon.bbox() for polygon in boxes.each()):
        dx = snap(box.left) - box.left
        dy = snap(box.bottom) - box.bottom
        result.append((box.left + dx, box.bottom + dy, box.right + dx, box.top + dy))
        if (box.width() % GRID) or (box.height() % GRID):
            raise RuntimeError(f"fill: {name} box {box} is not a whole number of grid steps")
    return name, number, result, (own & db.Region(tile)).area(), boxes.area()


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    in_gds, out_gds = sys.argv[1], sys.argv[2]
    processes = int(sys.argv[3]) if len(sys.argv) == 4 else 4
    start = time.time()

    layout = db.Layout()
    layout.read(in_gds)
    if abs(layout.dbu - 1.0 / DBU_PER_UM) > 1e-12:
        sys.exit(f"fill: database unit {layout.dbu}, expected {1.0 / DBU_PER_UM}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill: {len(tops)} top cells in {in_gds}")
    top = tops[0]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILLER_DATATYPE and not top.begin_shapes_rec(index).at_end():
            sys.exit(f"fill: {in_gds} already holds shapes on {info.layer}/{info.datatype}")

    global TILES
    die = top.bbox()
    die_area = die.area()
    TILES = db.Region()
    for bottom in range(die.bottom, die.top, TILE):
        for left in range(die.left, die.right, TILE):
            # one unit apart, so that the boolean keeps the tiles apart
            TILES.insert(db.Box(left + 1, bottom + 1, min(left + TILE, die.right) - 1,
                                min(bottom + TILE, die.top) - 1))
    inside = db.Region(die.enlarged(-EDGE_MARGIN, -EDGE_MARGIN))
    macros = db.Region()
    macro_count = 0
    for inst in top.each_inst():
        if inst.cell.name.startswith("RM_IHPSG13_"):
            macros.insert(inst.bbox().enlarged(MACRO_MARGIN, MACRO_MARGIN))
            macro_count += 1
    if macro_count != 8:
        sys.exit(f"fill: {macro_count} SRAM macros found, expected 8")
    macros.merge()

    global LAYOUT, TOP, BASE, INSIDE
    LAYOUT, TOP, BASE, INSIDE = layout, top, inside - macros, inside
    names = list(METALS) + ["Activ"]
    jobs = []
    for name in names:
        for bottom in range(die.bottom, die.top, JOB_TILE):
            for left in range(die.left, die.right, JOB_TILE):
                jobs.append((name, (left, bottom, min(left + JOB_TILE, die.right),
                                    min(bottom + JOB_TILE, die.top))))
    # the workers are forked with the layout in memory; a tile's fill does not
    # depend on the other tiles or on the process count
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        results = pool.map(fill_tile, jobs, chunksize=1)
    totals = {name: [0, 0, 0] for name in names}
    for name, number, boxes, own_area, fill_area in results:
        shapes = top.shapes(layout.layer(number, FILLER_DATATYPE))
        for left, bottom, right, upper in boxes:
            shapes.insert(db.Box(left, bottom, right, upper))
        totals[name][0] += len(boxes)
        totals[name][1] += own_area
        totals[name][2] += fill_area
    rows = [(name, *totals[name]) for name in names]

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(out_gds, options)
    print(f"fill: {in_gds} -> {out_gds}, {time.time() - start:.0f} s")
    print(f"fill: layer      boxes  drawn %   fill %  total %  (of the die's {die_area / DBU_PER_UM**2:.0f} um2)")
    for name, count, own_area, fill_area in rows:
        own_pct = 100.0 * own_area / die_area
        fill_pct = 100.0 * fill_area / die_area
        print(f"fill: {name:8s} {count:8d} {own_pct:8.2f} {fill_pct:8.2f} {own_pct + fill_pct:8.2f}")


if __name__ == "__main__":
    main()
