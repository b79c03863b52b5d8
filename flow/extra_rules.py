"""The kit's extra DRC rules on a GDS, run tile by tile in parallel.

The sign-off command runs the kit's extra rules (the kit's maximal deck) in
flat mode, one KLayout process for the front-end part, which took 205
minutes on this block's layout, and reads the kit's SRAMs as black boxes.
This script runs the same deck of the kit, unchanged and whole (front-end,
back-end and latch-up rules), in flat mode on tiles of the layout, several
at once, with the SRAMs' own shapes:

- the die is cut into NX x NY inner boxes that cover it without overlap;
- each tile is the GDS clipped hierarchically (the macros' and cells' own
  shapes kept) to its inner box enlarged by HALO on every side, HALO being
  larger than the longest reach of any rule in the deck on layers this block
  draws (Slt.c, a metal width of 30 um; LU.a, 20 um); the pad, passivation,
  MIM and LBE rules reach up to 150 um, on layers the block does not draw;
- a marker counts for the tile whose inner box holds the centre of its
  bounding box, so each real marker counts once, while the clip's own
  markers (shapes cut at the window's edge, near it) lie outside the inner
  box and are counted apart, not as markers.

It fails on any counted marker, on a tile without a report or whose report
names no rule, on a marker without coordinates, and on a KLayout run that
fails.

    extra_rules.py GDS TOPCELL WORK_DIR PROCESSES [NX NY]
    extra_rules.py --recount GDS TOPCELL WORK_DIR NX NY

--recount counts the reports of an earlier run again, with no KLayout run.
"""
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from math import inf

import klayout.db as db

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
HALO = 50.0
EPS = 1e-6
POINT = re.compile(r"(-?[\d.]+(?:e-?\d+)?),(-?[\d.]+(?:e-?\d+)?)")


def read_top(gds, topcell):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        sys.exit(f"extra_rules: no cell {topcell} in {gds}")
    return layout, top


def tile_boxes(die, nx, ny):
    """Return [(name, inner box)] of NX x NY tiles covering the die."""
    return [(f"tile_{row}_{column}",
             db.DBox(die.left + die.width() * column / nx, die.bottom + die.height() * row / ny,
                     die.left + die.width() * (column + 1) / nx, die.bottom + die.height() * (row + 1) / ny))
            for row in range(ny) for column in range(nx)]


def cut_tiles(layout, top, work, nx, ny):
    """Write one clipped GDS for each tile; return [(name, path, inner)]."""
    die = top.dbbox()
    tiles = []
    for name, inner in tile_boxes(die, nx, ny):
        window = inner.enlarged(HALO, HALO)
        clip_index = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
        clip = layout.cell(clip_index)
        clip.name = name
        path = os.path.join(work, f"{name}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(clip_index)
        layout.write(path, options)
        layout.prune_cell(clip_index, -1)
        tiles.append((name, path, inner))
    return die, tiles


def run_tile(deck, name, path, work):
    """Run the kit's deck on one tile; return (name, exit code, minutes)."""
    report = os.path.join(work, f"{name}.lyrdb")
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={path}", "-rd", f"topcell={name}", "-rd", f"report={report}",
               "-rd", "run_mode=flat", "-rd", "threads=1",
               "-rd", f"log={os.path.join(work, name + '.log')}", "-rd", "no_recommended=false"]
    start = time.time()
    with open(os.path.join(work, f"{name}.out"), "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    return name, result.returncode, (time.time() - start) / 60


def read_markers(report):
    """Return (rules named in the report, [(rule, centre)]) of one tile."""
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"extra_rules: unreadable report {report}: {error}")
    rules = {category.findtext("name", "").strip("'")
             for category in root.iter("category") if category.findtext("name")}
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        points = [(float(x), float(y)) for value in item.iter("value")
                  for x, y in POINT.findall(value.text or "")]
        if not rule or not points:
            sys.exit(f"extra_rules: a marker without rule or coordinates in {report}")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        markers.append((rule, db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)))
    return rules, markers


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "--recount":
        gds, topcell, work = sys.argv[2:5]
        nx, ny = int(sys.argv[5]), int(sys.argv[6])
        _, top = read_top(gds, topcell)
        count(top.dbbox(), tile_boxes(top.dbbox(), nx, ny), os.path.abspath(work), time.time())
        return
    if len(sys.argv) not in (5, 7):
        sys.exit(__doc__)
    gds, topcell, work, processes = sys.argv[1:5]
    nx, ny = (int(sys.argv[5]), int(sys.argv[6])) if len(sys.argv) == 7 else (1, 1)
    if not os.path.isfile(gds):
        sys.exit(f"extra_rules: no GDS {gds}")
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(os.environ["PDK_ROOT"], DECK)
    start = time.time()
    layout, top = read_top(gds, topcell)
    die, tiles = cut_tiles(layout, top, work, nx, ny)
    print(f"extra_rules: die {die}, {nx} x {ny} tiles with a {HALO} um halo, "
          f"cut in {(time.time() - start) / 60:.1f} minutes")

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(processes)) as pool:
        jobs = [pool.submit(run_tile, deck, name, path, work) for name, path, _ in tiles]
        for job in concurrent.futures.as_completed(jobs):
            name, code, minutes = job.result()
            print(f"extra_rules: {name} exit {code} after {minutes:.1f} minutes", flush=True)
            if code != 0:
                failed.append(name)
    if failed:
        sys.exit(f"extra_rules: KLayout failed on {', '.join(sorted(failed))}; see their .out files in {work}")

    count(die, [(name, inner) for name, _, inner in tiles], work, start)


def count(die, tiles, work, start):
    """Count the markers of each tile's report inside its inner box; exit 1
    on any."""
    counts = {}
    outside = 0
    reach = 0.0
    all_rules = None
    for name, inner in tiles:
        report = os.path.join(work, f"{name}.lyrdb")
        if not os.path.isfile(report):
            sys.exit(f"extra_rules: no report {report}")
        rules, markers = read_markers(report)
        if not rules:
            sys.exit(f"extra_rules: the report of {name} names no rule: the deck did not run")
        all_rules = rules if all_rules is None else all_rules & rules
        window = inner.enlarged(HALO, HALO)
        # half-open inner boxes; the outer tiles reach to infinity
        left = -inf if inner.left <= die.left + EPS else inner.left
        right = inf if inner.right >= die.right - EPS else inner.right
        bottom = -inf if inner.bottom <= die.bottom + EPS else inner.bottom
        top = inf if inner.top >= die.top - EPS else inner.top
        for rule, centre in markers:
            if left <= centre.x < right and bottom <= centre.y < top:
                counts[rule] = counts.get(rule, 0) + 1
            else:
                outside += 1
                reach = max(reach, min(centre.x - window.left, window.right - centre.x,
                                       centre.y - window.bottom, window.top - centre.y))
    print(f"extra_rules: {len(all_rules)} rules in every tile's report; {outside} markers in the "
          f"halos, the farthest {reach:.2f} um inside its window's edge, not counted")
    print(f"extra_rules: {(time.time() - start) / 60:.1f} minutes in all")
    for rule, number in sorted(counts.items()):
        print(f"extra_rules: {rule} {number} markers")
    if counts:
        print(f"EXTRA RULES FAIL: {sum(counts.values())} markers")
        sys.exit(1)
    print("EXTRA RULES PASS: no marker")


if __name__ == "__main__":
    main()
