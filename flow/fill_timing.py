#!/usr/bin/env python3
"""Fill boxes for the timing with fill, and the summary of its runs.

Usage: fill_timing.py boxes FINAL_GDS OUT
       fill_timing.py summary WORK_DIR OUT MODE:CORNER...
"""

import re
import sys
from pathlib import Path

# GDS layer of each metal that flow/fill.py fills; Activ fill is left out,
# since it is no routing layer and the extraction has no model for it
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
FILLER_DATATYPE = 22
KINDS = ("none", "floating", "grounded")
CHECKS = ("setup", "hold")
ENDPOINT = re.compile(r"^\S+ \([^)]*\)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)$", re.M)


def boxes(gds, out):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill_timing: {len(tops)} top cells in {gds}")
    top = tops[0]
    units = round(1.0 / layout.dbu)
    die = top.bbox()
    lines = [f"# fill boxes of {gds}, written by flow/fill_timing.py", f"units {units}",
             f"die {die.left} {die.bottom} {die.right} {die.top}"]
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILLER_DATATYPE or info.layer not in METALS:
            continue
        name = METALS[info.layer]
        # flow/fill.py draws its boxes in the top cell alone
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell() if cell.cell_index() != top.cell_index()):
            sys.exit(f"fill_timing: {name} fill below the top cell of {gds}")
        count = 0
        for shape in top.shapes(index).each():
            if not shape.is_box():
                sys.exit(f"fill_timing: a {name} fill shape is not a box")
            box = shape.box
            found.append(f"box {name} {box.left} {box.bottom} {box.right} {box.top}")
            count += 1
        lines.append(f"layer {name} {count}")
        print(f"fill_timing: {name} {count} fill boxes")
    filled = {line.split()[1] for line in lines if line.startswith("layer ") and line.split()[2] != "0"}
    missing = [name for name in METALS.values() if name not in filled]
    if missing:
        sys.exit(f"fill_timing: no fill in {gds} on {', '.join(missing)}")
    Path(out).write_text("\n".join(lines + found) + "\n")


def summary(work, out, runs):
    work = Path(work)
    slack = {}
    capacitance = {}
    for run in runs:
        mode, corner = run.split(":")
        for kind in KINDS:
            table = work / f"{mode}_{corner}_{kind}.tsv"
            if not table.exists():
                sys.exit(f"fill_timing: no results for {mode} {corner} with {kind} fill ({table})")
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if len(fields) != 5 or fields[:2] != [mode, corner] or fields[3] != kind \
                        or fields[2] not in CHECKS + ("capacitance",):
                    sys.exit(f"fill_timing: unreadable line in {table}: {line!r}")
                if fields[2] == "capacitance":
                    capacitance[mode, corner, kind] = float(fields[4])
                else:
                    slack[mode, corner, fields[2], kind] = float(fields[4])
            if (mode, corner, kind) not in capacitance:
                sys.exit(f"fill_timing: no total capacitance in {table}")
            for check in CHECKS:
                if (mode, corner, check, kind) not in slack:
                    sys.exit(f"fill_timing: no {check} slack in {table}")
                report = work / f"{mode}_{corner}_{kind}_{check}.rpt"
                worst = worst_in(report)
                if abs(worst - slack[mode, corner, check, kind]) > 0.00051:
                    sys.exit(f"fill_timing: the worst endpoint of {report} has {worst} ns, "
                             f"the table {slack[mode, corner, check, kind]} ns")
        for kind in KINDS[1:]:
            if capacitance[mode, corner, kind] <= capacitance[mode, corner, "none"]:
                sys.exit(f"fill_timing: the extraction does not see the {kind} fill in {mode} at {corner}: "
                         f"{capacitance[mode, corner, kind]:.3f} pF against {capacitance[mode, corner, 'none']:.3f} pF")

    rows = [f"# worst slack with and without the fill, written by flow/fill_timing.py from {work}",
            "mode\tcorner\tcheck\twithout_fill_ns\twith_fill_ns\tdifference_ns\tgrounded_fill_ns\tgrounded_difference_ns"]
    faults = []
    for run in runs:
        mode, corner = run.split(":")
        for check in CHECKS:
            none, floating, grounded = (slack[mode, corner, check, kind] for kind in KINDS)
            rows.append(f"{mode}\t{corner}\t{check}\t{none:+.4f}\t{floating:+.4f}\t{floating - none:+.4f}"
                        f"\t{grounded:+.4f}\t{grounded - none:+.4f}")
            if floating < 0:
                faults.append(f"FAULT: {check} slack {floating:+.4f} ns in {mode} at {corner} with fill")
    notes = []
    for corner in dict.fromkeys(run.split(":")[1] for run in runs):
        none, floating, grounded = (next(capacitance[key] for key in capacitance if key[1:] == (corner, kind))
                                    for kind in KINDS)
        notes.append(f"# {corner}: total capacitance {none:.1f} pF without fill, {floating:.1f} pF "
                     f"({100 * (floating / none - 1):+.2f}%) with fill, {grounded:.1f} pF "
                     f"({100 * (grounded / none - 1):+.2f}%) with the fill grounded")
    text = "\n".join(rows + notes + faults) + "\n"
    Path(out).write_text(text)
    print(text, end="")
    if faults:
        sys.exit(f"fill_timing: {len(faults)} checks fail with fill")


def worst_in(report):
    """Least slack of the endpoint tables of a report_checks -format end report."""
    if not report.exists():
        sys.exit(f"fill_timing: no path report {report}")
    found = [float(match[1]) for match in ENDPOINT.finditer(report.read_text())]
    if not found:
        sys.exit(f"fill_timing: no endpoint in {report}")
    return min(found)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "boxes":
        boxes(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 5 and sys.argv[1] == "summary":
        summary(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
