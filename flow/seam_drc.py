"""The kit's Metal2 and NWell rules across the gap between two macros.

The sign-off command reads the kit's SRAMs as black boxes in its main deck,
so it does not look at the macros' own Metal2 and NWell where two of them
stand close. This script clips the GDS to a window across the gap between
the staging SRAMs of lines 1 and 2 (both macros' edges and the gap, clipped
hierarchically, so the macros' own shapes are kept), runs the kit's own DRC
runner on its ``metaln`` (Metal2 to Metal5) and ``nwell`` tables in that
window, and fails on any marker, on a missing report and on a runner that
fails.

    seam_drc.py GDS DEF WORK_DIR

The window spans the SRAM column and 40 um on either side of the gap; the
gap is read from the two macros' placed outlines in the GDS, which reach
0.225 um beyond their LEF outlines.
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

MACROS = ("u_line1.u_staging.u_sram.u_macro", "u_line2.u_staging.u_sram.u_macro")
MARGIN = 40.0
EDGE = 2.0


def macro_locations(def_path):
    """Return the DEF's distance unit and {name: (master, x, y)} of the two
    staging SRAMs, x and y being the lower-left corner of the placed outline
    in DEF units."""
    units = None
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1) in MACROS:
                found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or len(found) != 2:
        sys.exit(f"seam_drc: found {len(found)} of the two staging SRAMs or no units in {def_path}")
    return units, found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, def_path, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    units, found = macro_locations(def_path)

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    # each macro's instance in the GDS is the one placed where the DEF puts
    # it; the GDS outline reaches up to 0.225 um beyond the LEF outline
    boxes = {}
    for name, (master, x, y) in found.items():
        at = db.DPoint(x / units, y / units)
        matches = [inst.dbbox() for inst in top.each_inst()
                   if inst.cell.name == master and inst.dbbox().p1.distance(at) <= 1.0]
        if len(matches) != 1:
            sys.exit(f"seam_drc: {len(matches)} instances of {master} in the GDS at {at}, where the DEF places {name}")
        boxes[name] = matches[0]
    upper, lower = boxes[MACROS[0]], boxes[MACROS[1]]
    gap = upper.bottom - lower.top
    window = db.DBox(min(upper.left, lower.left) - 5.0, lower.top - MARGIN,
                     max(upper.right, lower.right) + 5.0, upper.bottom + MARGIN)
    print(f"seam_drc: gap between the staging SRAMs of lines 1 and 2: {gap:.3f} um; window {window}")

    clip_index = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
    clip = layout.cell(clip_index)
    clip.name = "seam"
    clipped = os.path.join(work, "seam.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(clip_index)
    layout.write(clipped, options)

    runner = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    run_dir = os.path.join(work, "run")
    command = [sys.executable, runner, f"--path={clipped}", "--topcell=seam", "--table=metaln",
               "--table=nwell", f"--run_dir={run_dir}", "--run_mode=flat", "--no_density"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "runner.log"), "w") as handle:
        handle.write(result.stdout)

    reports = [os.path.join(run_dir, name) for name in sorted(os.listdir(run_dir))
               if name.endswith(".lyrdb")] if os.path.isdir(run_dir) else []
    if not reports:
        sys.exit(f"seam_drc: the kit's runner wrote no report (exit {result.returncode}); see {work}/runner.log")
    # markers where the clip cuts shapes (narrow or notched at the window's
    # edge) are the clip's own; only those wholly inside the inner window count
    inner = window.enlarged(-EDGE, -EDGE)
    counts = {}
    cut = 0
    for report in reports:
        root = ET.parse(report).getroot()
        for item in root.iter("item"):
            rule = item.findtext("category", "").strip("'")
            values = [value.text or "" for value in item.iter("value")]
            points = [tuple(float(v) for v in pair.split(","))
                      for value in values if value.startswith(("edge-pair:", "polygon:", "box:", "edge:"))
                      for pair in re.findall(r"(-?[\d.]+,-?[\d.]+)", value)]
            if not points:
                sys.exit(f"seam_drc: a {rule} marker without coordinates: {values}")
            if all(inner.contains(db.DPoint(x, y)) for x, y in points):
                counts[rule] = counts.get(rule, 0) + 1
            else:
                cut += 1
    print(f"seam_drc: {cut} markers within {EDGE} um of the window's edge, where the clip cuts shapes, not counted")
    print(f"seam_drc: reports {', '.join(os.path.basename(r) for r in reports)}")
    for rule, count in sorted(counts.items()):
        print(f"seam_drc: {rule} {count} markers")
    # the runner exits 1 when it finds any marker, the clip's own included
    found_any = result.returncode == 1 and "Violations were detected" in result.stdout
    if result.returncode != 0 and not found_any:
        sys.exit(f"seam_drc: the kit's runner failed (exit {result.returncode}); see {work}/runner.log")
    if counts:
        print("SEAM DRC FAIL")
        sys.exit(1)
    print("SEAM DRC PASS: no Metal2 or NWell marker across the gap")


if __name__ == "__main__":
    main()
